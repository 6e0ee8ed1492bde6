set top_mode hr
source [file join [file dirname [info script]] lsa.sdc]
