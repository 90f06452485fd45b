source flow/common/platform.tcl
source $platform_dir/liberty_suppressions.tcl

proc read_libraries {corner} {
  foreach library [liberty_files $corner] {
    read_liberty $library
  }
}
