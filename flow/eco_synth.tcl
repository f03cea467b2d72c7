# ==========================================================================
# eco_synth.tcl : unit-by-unit synthesis for the ECO comparison
# ==========================================================================

# Flat synthesis merges and removes registers differently after any RTL
# change, anywhere in the design. Units synthesized apart change only where
# their RTL does, so the ECO compares two such netlists to find what the
# patch changes, and takes the new logic from the patched one.
set ::env(FLOW_KEEP_UNITS) 1
source flow/synth.tcl

# Registers keep their own names here, and the ECO merges equal ones
flatten
opt_clean -purge
write_verilog -noattr -noexpr -nohex -nodec $::env(ECO_NETLIST)
