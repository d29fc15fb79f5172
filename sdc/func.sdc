set sdc_dir [file dirname [info script]]
source $sdc_dir/functional.sdc

# scan is held off in the functional mode
set_case_analysis 0 [get_ports scan_en]
