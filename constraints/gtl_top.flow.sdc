set ::gtl_scan_free 1
source [file join [file dirname [info script]] gtl_top.func.sdc]
