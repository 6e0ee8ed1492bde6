source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
