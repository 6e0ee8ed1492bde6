set lane_mode views
source [file join [file dirname [info script]] lsa_lane.sdc]
