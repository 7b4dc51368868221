# Synthesis of the whole image

yosys -import

set out $::env(STAGE_DIR)

# Read the primitive declarations and the RTL
read_slang $out/primitives.v -f flow/rtl_files.f --top tineola_top

# Map to the ECP5 fabric
synth_ecp5 -top tineola_top -nowidelut -json $out/tineola.json

# Report cells and netlist checks
tee -o $out/stat.txt stat
tee -o $out/check.txt check
