set lane_mode hs
source [file join [file dirname [info script]] lsa_lane.sdc]
