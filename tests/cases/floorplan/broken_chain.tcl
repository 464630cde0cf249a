# expect: chain 3 from scan_in[3] does not reach scan_out[3]
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[3\]"] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}
