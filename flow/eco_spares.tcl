# Connection edits of a metal-only change, read from a patch file of
# 'spare' and 'reconnect' lines. No instance is created, removed, moved or
# resized here.

set ::eco_changed_nets {}
set ::eco_used_spares {}
set ::eco_log {}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

proc eco_touch {net} {
  if {[lsearch -exact $::eco_changed_nets [$net getName]] < 0} {
    lappend ::eco_changed_nets [$net getName]
  }
}

proc eco_pin {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "patch names $inst_name, which is not in the database"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  return $iterm
}

# An input pin leaves its net for the named one. An output pin that drives a
# net keeps it, and the net takes the name given, so that a register's output
# net carries the register's name. An output pin without a net gets the named net.
# Spare cells and their tie nets are dont_touch: the flags are lifted while
# the patch is applied and set again after it.
proc eco_begin {} {
  set block [ord::get_db_block]
  set ::eco_kept {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend ::eco_kept inst [$inst getName]
      $inst setDoNotTouch 0
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      lappend ::eco_kept net [$net getName]
      $net setDoNotTouch 0
    }
  }
}

proc eco_end {} {
  set block [ord::get_db_block]

  # A tie net whose last load was taken leaves the tie output open.
  foreach name $::eco_changed_nets {
    set net [$block findNet $name]
    if {![string match spare_*_low $name] && ![string match spare_*_high $name]} {
      continue
    }
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]
    if {[llength $loads] == 0} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      lappend ::eco_log "remove $name"
      set ::eco_changed_nets [lsearch -all -inline -not -exact $::eco_changed_nets $name]
      odb::dbNet_destroy $net
    }
  }

  foreach {kind name} $::eco_kept {
    if {$kind eq "inst"} {
      [$block findInst $name] setDoNotTouch 1
    } elseif {[$block findNet $name] ne "NULL"} {
      [$block findNet $name] setDoNotTouch 1
    }
  }
}

proc eco_connect {inst_name pin_name net_name} {
  set iterm [eco_pin $inst_name $pin_name]
  set old [$iterm getNet]
  if {[$iterm isOutputSignal]} {
    if {$old ne "NULL"} {
      if {[$old getName] ne $net_name} {
        set named [[ord::get_db_block] findNet $net_name]
        if {$named ne "NULL"} {
          # Loads joined before their driver move over to the driver's net.
          foreach load [$named getITerms] {
            if {[$load isOutputSignal] || [llength [$named getBTerms]]} {
              error "$inst_name/$pin_name: net $net_name has a driver already"
            }
          }
          foreach load [$named getITerms] {
            $load disconnect
            $load connect $old
          }
          set ::eco_changed_nets [lsearch -all -inline -not -exact $::eco_changed_nets $net_name]
          odb::dbNet_destroy $named
        }
        lappend ::eco_log "rename [$old getName] $net_name"
        $old rename $net_name
      }
      eco_touch $old
      return
    }
    set net [eco_net $net_name]
    $iterm connect $net
    eco_touch $net
    lappend ::eco_log "connect $inst_name/$pin_name - $net_name"
    return
  }
  set net [eco_net $net_name]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} {
      return
    }
    $iterm disconnect
    eco_touch $old
  }
  $iterm connect $net
  eco_touch $net
  lappend ::eco_log "connect $inst_name/$pin_name [expr {$old eq "NULL" ? "-" : [$old getName]}] $net_name"
}

# PATCH FILE COMMANDS
# SKIP, a regular expression, leaves out every line that it matches.
proc eco_skipped {text} {
  return [expr {[info exists ::env(SKIP)] && [regexp $::env(SKIP) $text]}]
}

proc spare {inst_name connections reason} {
  if {[eco_skipped "$inst_name $connections"]} {
    return
  }
  if {![string match spare_* $inst_name]} {
    error "$inst_name is not a spare cell"
  }
  if {[lsearch -exact $::eco_used_spares $inst_name] >= 0} {
    error "spare $inst_name is used twice"
  }
  lappend ::eco_used_spares $inst_name
  foreach {pin net} $connections {
    eco_connect $inst_name $pin $net
  }
}

proc reconnect {inst_name pin_name net_name reason} {
  if {[eco_skipped "$inst_name $pin_name $net_name"]} {
    return
  }
  eco_connect $inst_name $pin_name $net_name
}

# CHECKS
# Every changed net has one driver and a load, and every used spare has an
# input off its tie net and a loaded output.
proc eco_check {} {
  set block [ord::get_db_block]
  set errors {}
  foreach name $::eco_changed_nets {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    incr drivers [llength [$net getBTerms]]
    if {$drivers != 1 || $loads == 0} {
      lappend errors "net $name has $drivers drivers and $loads loads"
    }
  }
  foreach name $::eco_used_spares {
    set inst [$block findInst $name]
    set tied 0
    set inputs 0
    set driving 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        incr inputs
        if {[string match spare_*_low [$net getName]] || [string match spare_*_high [$net getName]]} {
          incr tied
        }
      } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
        set driving 1
      }
    }
    if {$tied == $inputs || !$driving} {
      lappend errors "spare $name is still unused"
    }
  }
  if {[llength $errors]} {
    error "the patch leaves:\n[join $errors \n]"
  }
}
