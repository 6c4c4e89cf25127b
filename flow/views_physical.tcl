# Taps are CORE WELLTAP in the kit's LEF, and decap and fill cells are both CORE SPACER.
proc is_physical_only {master} {
  return [expr { [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} }]
}
