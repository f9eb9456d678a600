# synthesis for the change's second edit method (make eco-slice-cut): every named wire of the checker stays a net,
# so that scripts/eco_cut.py can find the checker's signals in both the frozen and the patched netlist
source [file dirname [info script]]/synth_keep.tcl
setattr -set keep 1 dcr_checker*/w:*
