set top_mode shift
source [file join [file dirname [info script]] lsa.sdc]
