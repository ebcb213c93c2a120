# Setup arc of ahb_hready taken out of a block model
/^    pin\("ahb_hready"\) \{$/ {
  inside = 1
}
inside && /^      timing\(\) \{$/ {
  group = $0 "\n"
  holding = 1
  next
}
holding {
  group = group $0 "\n"
  if ($0 ~ /^      \}$/) {
    holding = 0
    if (group !~ /timing_type : setup_rising;/)
      printf "%s", group
  }
  next
}
inside && /^    \}$/ {
  inside = 0
}
{
  print
}
