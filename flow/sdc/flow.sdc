# Flow constraints for timing repair

# Time the functional mode with scan_en left free, so that hold repair covers the shift paths
# between neighbours on a chain as well.
set ::flow_scan_paths 1
source [file join [file dirname [file normalize [info script]]] func.sdc]
