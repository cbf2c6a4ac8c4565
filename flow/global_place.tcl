# BROADCAST CLONES, SCAN CHAINS AND MEMORY READ-DATA BUFFERS
# All follow the first global placement, so that pin placement and the full global placement
# see the copies and the chains
source [file join [file dirname [info script]] clone.tcl]
source [file join [file dirname [info script]] stitch.tcl]
source [file join [file dirname [info script]] memory_buffers.tcl]
