# Synthesis with the hierarchy kept

yosys -import

set out $::env(STAGE_DIR)

# Read the primitive declarations and the RTL, keeping the modules that the reader would flatten
read_slang $out/primitives.v -f flow/rtl_files.f --top tineola_top --keep-hierarchy

# Map every module on its own
synth_ecp5 -top tineola_top -nowidelut -noflatten -run begin:map_ffs
script flow/fold_controls.ys
synth_ecp5 -top tineola_top -nowidelut -noflatten -run map_ffs:

# Report cells per module
tee -o $out/stat.txt stat
