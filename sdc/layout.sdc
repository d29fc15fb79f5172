# The layout flow times the functional mode with scan_en free, so that repair gives scan_en a
# buffer tree and fixes hold on the shift paths. The sign-off modes hold it by case analysis.
set sdc_dir [file dirname [info script]]
source $sdc_dir/functional.sdc
