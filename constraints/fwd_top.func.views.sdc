# Forwarder top views, functional mode

# Read the func constraints with no input driven, then leave the setting off for later reads
set ::views_without_driver 1
source [file join [file dirname [info script]] fwd_top.func.sdc]
set ::views_without_driver 0
