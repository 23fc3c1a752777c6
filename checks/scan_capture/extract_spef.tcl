# Parasitics of a routed layout at one corner

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

foreach path [setting IXF_LEFS] {
  read_lef $path
}
read_def [setting IXF_DEF]

# The kit's published resistance of each cut, which the technology LEF
# lacks, as in the top's ECO extraction
foreach {cut ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}

extract_parasitics -ext_model_file [setting IXF_RULES]
write_spef [setting IXF_SPEF]
