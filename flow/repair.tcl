# REBUFFER CHAINS
proc rebuffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {$input eq "NULL" || $output eq "NULL"} continue
    set chained 0
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} { set chained 1 }
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} { set chained 1 }
    }
    if {$chained} { lappend names [$inst getName] }
  }
  return $names
}
