set lane_mode hr
source [file join [file dirname [info script]] lsa_lane.sdc]
