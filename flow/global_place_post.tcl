source flow/scan_stitch.tcl
