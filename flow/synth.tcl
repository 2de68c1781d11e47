# ----------------------------------------------------------------------
# synth.tcl  Yosys synthesis of tsf_top for the LFE5U-85F
# ----------------------------------------------------------------------
yosys -import

# The ECP5 cell library is read as a slang library, so that primitive
# instances keep their parameters and stay black boxes.
set cells [file join [exec yosys-config --datdir] ecp5 cells_bb.v]

read_slang -v $cells -f rtl/files.f --top tsf_top
hierarchy -check -top tsf_top
synth_ecp5 -top tsf_top -json build/synth/tsf_top.json
tee -o build/synth/utilization.txt stat
