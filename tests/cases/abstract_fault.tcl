# the view step with its SPEF left unread, which must stop at its parasitics check
proc read_spef {args} {}
source $::env(DCR_SCRIPTS)/abstract.tcl
