# Synthesis of the whole image

yosys -import

# Read the primitive declarations and the RTL
read_slang build/synth/primitives.v -f flow/rtl_files.f --top tineola_top

# Map to the ECP5 fabric
synth_ecp5 -top tineola_top -nowidelut -json build/synth/tineola.json

# Report cells and netlist checks
tee -o build/synth/stat.txt stat
tee -o build/synth/check.txt check
