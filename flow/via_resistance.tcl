# VIA RESISTANCE FOR EXTRACTION
# The kit's technology LEF gives its cut layers no resistance, so the extraction counts every via as a short. Sign-off's
# extraction gives each cut these resistances (ohms per cut), and the flow's final views, the lane stage and the own
# checks' timing take the same, so that their parasitics agree with sign-off's. Set after the database is written,
# so that the resistances are not kept in it.
proc set_via_resistance {} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "set_via_resistance: the technology has no layer $layer"
    }
    $tech_layer setResistance $ohms
  }
}
