# The 1024x32 read leaves about 0.38 ns for wire and skew, and the tree clocked some banks up to
# 0.12 ns after their capture registers. Each bank's clock pins therefore skip their own leaf
# buffer and hang on the net that fed it, so the bank is clocked one stage early; the inputs,
# which keep over 3 ns of setup, pay for it, and their hold gains.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $::env(EARLY_CLOCK_MACROS) [$inst getName]]} {
    lappend banks $inst
  }
}
set moved 0
foreach inst $banks {
  set net [[$inst findITerm A_CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 945 "[$inst getName]: clock net [$net getName] has no driver"
  }
  set leaf [$driver getInst]
  set loads {}
  set shared 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {[$iterm getInst] ne $inst} {
        set shared 1
      }
    }
  }
  if {$shared || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
    utl::warn FLW 946 "[$inst getName]: clock driver [$leaf getName] is shared or no buffer, left as built"
    continue
  }
  set parent [[$leaf findITerm A] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $parent
  }
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $net
  incr moved
}
utl::info FLW 947 "early bank clocks: $moved banks clocked one tree stage early"

source [file join [file dirname [info script]] cts_post.tcl]
