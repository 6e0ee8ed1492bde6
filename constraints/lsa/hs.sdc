set top_mode hs
source [file join [file dirname [info script]] lsa.sdc]
