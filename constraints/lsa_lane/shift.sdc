set lane_mode shift
source [file join [file dirname [info script]] lsa_lane.sdc]
