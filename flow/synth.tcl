# ----------------------------------------------------------------------
# synth.tcl  Yosys synthesis of tsf_top for the LFE5U-85F
# ----------------------------------------------------------------------
yosys -import

# The ECP5 cell library is read as a slang library, so that primitive
# instances keep their parameters and stay black boxes.
set cells [file join [exec yosys-config --datdir] ecp5 cells_bb.v]

set out build/synth
if {[info exists ::env(SYNTH_DIR)]} {
    set out $::env(SYNTH_DIR)
}

read_slang -v $cells -f rtl/files.f --top tsf_top --keep-hierarchy
hierarchy -check -top tsf_top

# Memories are mapped before the design is flattened. memory_libmap walks
# the whole module once per memory, and on the flat design its 785
# memories took most of two hours.
synth_ecp5 -top tsf_top -noflatten -run begin:map_ffram
flatten
synth_ecp5 -top tsf_top -run map_ffram: -json $out/tsf_top.json
tee -o $out/utilization.txt stat
