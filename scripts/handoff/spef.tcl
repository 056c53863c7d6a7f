# parasitics of the final layout with one of the kit's OpenRCX rule sets
# env: ODB, RULES, OUT
read_db $::env(ODB)

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(OUT)

# the extractor only warns on a database without wires
if {![file exists $::env(OUT)]} {
  utl::error FLW 995 "no parasitics written to $::env(OUT)"
}
