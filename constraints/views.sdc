if {![info exists sdc_mode]} {
  set sdc_mode func
}
set sdc_views 1
source constraints/image_verifier.sdc
