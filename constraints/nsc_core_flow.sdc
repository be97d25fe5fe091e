source $::env(NSC_CONSTRAINTS)/nsc_core_func.sdc

# The flow leaves scan enable free, so that repair also sees the scan shift paths.
unset_case_analysis [get_ports scan_en]
