# capture cycles between scan loads, at the scan clock with scan_en low
source [file join [file dirname [info script]] shift.sdc]
set_case_analysis 0 [get_ports scan_en]
