# opens, dead ends, rings and joints of the wiring, by metal alone
proc wiring_faults {} {
  check_wiring -verbose
}
