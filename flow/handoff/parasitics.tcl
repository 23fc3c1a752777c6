# One corner's extraction of a final database

read_db $::env(HANDOFF_DATABASE)

# The technology LEF's cut resistances are far below the kit's published
# ones (via3 0.38 ohm, via4 0.006 ohm), so the kit's values are set before
# extracting, as the top's ECO does.
foreach {cut ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}

extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
