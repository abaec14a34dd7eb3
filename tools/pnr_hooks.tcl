# wire estimates from the platform's extraction rules, so that the clock tree, the repairs and the routed
# extraction agree; -flow keeps them when the platform's scripts set wire values again
proc estimates_follow_extraction {} {
  set_extraction_rules_file -flow [platform_file rcx_patterns.rules]
}
