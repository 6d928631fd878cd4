# Parasitics of the routed chip at one corner
# The kit's extraction rules are nominal only. The slow and fast files scale every capacitance by
# the spread of the kit's other rule sets (12% up and down), as sign-off extracts.
read_db $::env(ROUTED_ODB)
set corner $::env(CORNER)
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor $scale -gndc_factor $scale

set spef [file rootname $::env(ROUTED_ODB)]_$corner.spef
write_spef $spef.partial
file rename -force $spef.partial $spef
utl::report "Parasitics at $corner (capacitance x $scale) in [file tail $spef]"
