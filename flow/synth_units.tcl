# Synthesis with the hierarchy kept

yosys -import

# Read the primitive declarations and the RTL, keeping the modules that the reader would flatten
read_slang build/synth-units/primitives.v -f flow/rtl_files.f --top tineola_top --keep-hierarchy

# Map every module on its own
synth_ecp5 -top tineola_top -nowidelut -noflatten

# Report cells per module
tee -o build/synth-units/stat.txt stat
