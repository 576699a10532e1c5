set ::top_views 1
source [file join [file dirname [info script]] tam_top.func.sdc]
