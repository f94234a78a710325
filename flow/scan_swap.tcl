# Scan swap: every flop becomes its scan twin, with SCE on scan_en and SCD open until stitching

# This runs after the floorplan is initialized and before the power grid, because scan_replace
# crashes on IHP once the grid exists. The swap is done here by hand so the instance names stay.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 501 "scan swap: no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    if {[string match sg13g2_*df* $master_name] || [string match sg13g2_dl* $master_name]} {
      if {![string match sg13g2_sdf* $master_name]} {
        utl::error FLW 502 "scan swap: [$inst getName] is a $master_name, which has no scan twin here"
      }
    }
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  set twin [$db findMaster [dict get $scan_twin $master_name]]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

utl::info FLW 503 "scan swap: $swapped flops swapped for their scan twins"
