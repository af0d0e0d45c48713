# Standard-cell outputs that drive nothing, in the loaded database

# outputs that synthesis leaves open on purpose
# Synthesis builds the top bit of an adder or counter from a full adder and
# keeps only its sum, so the inverted carry CON goes nowhere.
set unloaded_outputs_allowed {
  {FAx1_ASAP7_75t_* CON "top-bit carry of an adder"}
}

# A level's settings may add outputs that its own layout leaves open.
if {[info exists unloaded_outputs_more]} {
  set unloaded_outputs_allowed [concat $unloaded_outputs_allowed $unloaded_outputs_more]
}

# allow: a list of {master pin reason}, where master may be a glob pattern
# or an instance's name.
# Spare cells (spare_*), fill, tap and decap cells are never judged. A tie
# cell is judged like any other, so it passes only while it drives a load.
proc check_unloaded_outputs {{allow {}}} {
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    puts "unloaded: FAIL no design is loaded"
    error "unloaded: no design is loaded"
  }

  set offenders {}
  set allowed [dict create]
  set judged 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![string match CORE* [$master getType]]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    if {[string match FILLER* $master_name] || [string match DECAP* $master_name]
        || [string match TAPCELL* $master_name]} {
      continue
    }

    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr judged
      set net [$iterm getNet]
      set fault ""
      if {$net eq "NULL"} {
        set fault "no net"
      } else {
        set loaded 0
        foreach other [$net getITerms] {
          if {[[$other getInst] getId] != [$inst getId]
              && [[$other getMTerm] getIoType] in {INPUT INOUT}} {
            set loaded 1
            break
          }
        }
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] in {OUTPUT INOUT}} {
            set loaded 1
            break
          }
        }
        if {!$loaded} {
          set fault "no load on [$net getName]"
        }
      }
      if {$fault eq ""} {
        continue
      }

      set pin [$mterm getName]
      set reason ""
      foreach entry $allow {
        lassign $entry pattern allowed_pin why
        if {([string match $pattern $master_name] || $pattern eq [$inst getName]) && $pin eq $allowed_pin} {
          set reason $why
          break
        }
      }
      if {$reason ne ""} {
        dict lappend allowed "$pattern $pin ($reason)" [$inst getName]
      } else {
        lappend offenders "[$inst getName]/$pin ($master_name, $fault)"
      }
    }
  }

  set kept {}
  dict for {rule names} $allowed {
    lappend kept "[llength $names] on $rule"
  }
  set kept_text [expr {[llength $kept] ? "; allowed [join $kept {, }]" : ""}]
  if {[llength $offenders]} {
    puts "unloaded: FAIL [llength $offenders] of $judged outputs drive nothing: [join $offenders {, }]$kept_text"
    error "unloaded: [llength $offenders] outputs drive nothing"
  }
  puts "unloaded: PASS 0 of $judged outputs drive nothing$kept_text"
  return {}
}
