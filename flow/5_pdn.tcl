# Stage 5: power grid on Metal1, Metal5 and TopMetal1; TopMetal2 stays free for the chip
source flow/settings.tcl
source flow/util.tcl

open_stage 4_scan_swap
set block [ord::get_db_block]

# Supplies: cells on VDD and VSS, the SRAMs' periphery, array and ground pins with them
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, Metal5 east-west, TopMetal1 north-south as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
    -offset $strap_tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
define_pdn_grid -name core_metal5 -voltage_domains CORE
add_pdn_stripe -grid core_metal5 -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_connect -grid core_metal5 -layers {Metal5 TopMetal1}

# SRAMs: their supply pins run north-south on Metal4; Metal5 straps across them, joined to TopMetal1
define_pdn_grid -name sram -macro -cells [list $sram_1p $sram_2p] -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Each supply net is one connected grid from its TopMetal1 pins down to the rails
check_power_grid -net VDD
check_power_grid -net VSS

# Every SRAM supply pin must touch a via of its net from Metal5
set report [open $report_dir/5_pdn.txt w]
set misses 0
set vias(VDD) [supply_vias [$block findNet VDD] Metal4]
set vias(VSS) [supply_vias [$block findNet VSS] Metal4]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            puts $report "open supply pin [$inst getName]/[$mterm getName]"
            incr misses
            continue
        }
        set ports 0
        set reached 0
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                incr ports
                set box [odb::Rect]
                $box init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
                [$inst getTransform] apply $box
                set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                foreach via $vias([$net getName]) {
                    if {[boxes_overlap $pin_box $via]} {
                        incr reached
                        break
                    }
                }
            }
        }
        puts $report [format "%-26s %-10s %-4s %3d of %3d pin shapes reach Metal5" [$inst getName] [$mterm getName] \
            [$net getName] $reached $ports]
        if {$reached == 0} {
            incr misses
        }
    }
}
close $report
if {$misses} {
    error "$misses SRAM supply pins do not reach the grid; see $report_dir/5_pdn.txt"
}

save_stage 5_pdn
