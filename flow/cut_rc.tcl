# The kit's technology LEF gives its cut layers no resistance, so an extraction counts every via as a short unless
# it is set. The sign-off's extraction sets each cut's resistance (ohms a cut) before it extracts, and so do the
# flow's extractions with OpenROAD (scripts/extract_spef.tcl). With vias as shorts, the top's ECO read u_bank2's
# clock pin 10 ps early at the fast corner (runs/top-18.rst).
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  set cut [[ord::get_db_tech] findLayer $layer]
  if {$cut eq "NULL"} {
    error "cut_rc: the technology has no layer $layer"
  }
  $cut setResistance $ohms
}
