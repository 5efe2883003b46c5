set ::scan_masters {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc pad_of_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] isPad]} {
      return [$iterm getInst]
    }
  }
  error "no pad on port $port"
}

# net between a pad and the core
proc pad_core_net {port} {
  set pad [pad_of_port $port]
  foreach pin {p2c c2p} {
    set iterm [$pad findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "pad of $port has no core pin"
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock ports that reach a net, each with the parity of inverters on the way.
# Muxes are followed on data inputs, clock gates on CLK, registers on their
# clock, and every other cell on all inputs.
proc clock_sources {net} {
  set key [$net getName]
  if {[dict exists $::clock_source_memo $key]} {
    return [dict get $::clock_source_memo $key]
  }
  dict set ::clock_source_memo $key {}
  set sources {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend sources [list [$bterm getName] 0]
    }
  }
  set driver [driver_iterm $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isPad]} {
      set pad_net [[$inst findITerm pad] getNet]
      foreach bterm [$pad_net getBTerms] {
        lappend sources [list [$bterm getName] 0]
      }
    } else {
      switch -glob -- $master {
        sg13g2_mux2_* { set followed {A0 A1} }
        sg13g2_*gcp_* { set followed {CLK} }
        sg13g2_*df* { set followed {CLK} }
        sg13g2_tie* { set followed {} }
        default { set followed {} }
      }
      set inverting [string match sg13g2_inv_* $master]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[llength $followed] > 0 && [lsearch -exact $followed $pin] < 0} {
          continue
        }
        foreach source [clock_sources [$iterm getNet]] {
          lassign $source port parity
          lappend sources [list $port [expr {$parity ^ $inverting}]]
        }
      }
    }
  }
  set sources [lsort -unique $sources]
  dict set ::clock_source_memo $key $sources
  return $sources
}

# core, rx or ring for a register on scan_clk in shift, "" for one that is not
proc scan_domain {inst} {
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    return ""
  }
  # A clock switch's enable registers run on the inverted reference, so a
  # register behind the switch sees its reference at both parities: it is
  # taken as falling-edge only when no path reaches it uninverted.
  set ports {}
  set parity 1
  set functional 0
  foreach source [clock_sources $clock_net] {
    lassign $source port edge
    lappend ports $port
    if {$port ne "scan_clk"} {
      set functional 1
      set parity [expr {$parity && $edge}]
    }
  }
  set parity [expr {$functional && $parity}]
  if {[lsearch -exact $ports scan_clk] < 0} {
    return ""
  }
  set domain ""
  if {[lsearch -exact $ports ref_a] >= 0 || [lsearch -exact $ports ref_b] >= 0} {
    set domain core
  } elseif {[lsearch -exact $ports rx_clk] >= 0} {
    set domain rx
  } elseif {[lsearch -exact $ports ring_clk] >= 0} {
    set domain ring
  }
  if {$domain ne "" && $parity} {
    append domain _falling
  }
  return $domain
}

proc scan_flops {masters} {
  set ::clock_source_memo [dict create]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set domain [scan_domain $inst]
    if {$domain ne ""} {
      lappend flops [list $inst $domain]
    }
  }
  return $flops
}
