# Scan flop swap by database edit, shared by the tile and the top

# The kit's scan flop of sg13g2_dfrbpq_1 is sg13g2_sdfrbpq_1: same name with
# "s" ahead of "df", plus SCD and SCE. Returns the master, or NULL.
proc scan_twin {master} {
  if {![regsub {_(df[a-z]*_[0-9]+)$} [$master getName] {_s\1} twin_name]} {
    return NULL
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL" || [$twin findMTerm SCD] eq "NULL" || [$twin findMTerm SCE] eq "NULL"} {
    return NULL
  }
  return $twin
}

# Replaces every flop that has a scan twin, keeping its name and nets, and
# ties SCE to the scan enable port. SCD stays open until the chains are stitched.
proc scan_swap {scan_enable_port} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  if {$enable_net eq "NULL"} {
    error "scan_swap: port $scan_enable_port has no net"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$scan_inst findITerm SCE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
  return $swapped
}
