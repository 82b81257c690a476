# Clock source of a net

# Trace a clock net back through buffers and clock gates to its port
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set source "NULL"
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && ([[$pin getMTerm] getName] in {CLK A} )} {
        set source $pin
      }
    }
    if {$source eq "NULL"} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}
