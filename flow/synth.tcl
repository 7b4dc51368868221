# Synthesis of the whole image

yosys -import

set out $::env(STAGE_DIR)

# Read the primitive declarations and the RTL
read_slang $out/primitives.v -f flow/rtl_files.f --top tineola_top

# Map to the ECP5 fabric up to the flip-flop mapping
synth_ecp5 -top tineola_top -nowidelut -run begin:map_ffs

# Fold the rare flip-flop controls into logic
script flow/fold_controls.ys

# Map the rest
synth_ecp5 -top tineola_top -nowidelut -run map_ffs: -json $out/tineola.json

# Report cells and netlist checks
tee -o $out/stat.txt stat
tee -o $out/check.txt check
