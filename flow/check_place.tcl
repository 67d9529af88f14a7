# the flow stops on an illegal placement
set violations [check_placement -verbose]
if { $violations > 0 } {
  utl::error FLW 940 "$violations placement violations"
}
