# Bad input of the scan check: the routed database with one inverter put between a scan path's net and
# the SCD pin of the first scan flop that it reaches, so that the chain shifts inverted data there.
# scripts/check_scan.tcl must fail on it with an "inverted" line (make check-scan-failing).
# Inputs, from the environment:
#   BAD_SCAN_DB   database to change (default build/pnr/final.odb)
#   BAD_SCAN_OUT  database written (default build/scan_bad/inverted.odb)
source flow/settings.tcl

set source_db build/pnr/final.odb
if {[info exists ::env(BAD_SCAN_DB)]} {
    set source_db $::env(BAD_SCAN_DB)
}
set out_db build/scan_bad/inverted.odb
if {[info exists ::env(BAD_SCAN_OUT)]} {
    set out_db $::env(BAD_SCAN_OUT)
}
read_db $source_db
set block [ord::get_db_block]

# The SCD pin of a scan flop whose SCD net is driven straight by another scan flop's Q
set target ""
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL" || [$scd getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$scd getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"} {
            set target $scd
        }
    }
    if {$target ne ""} {
        break
    }
}
if {$target eq ""} {
    error "no SCD pin driven straight by a flop's Q in $source_db"
}
set old_net [$target getNet]
set master [[ord::get_db] findMaster sg13g2_inv_1]
set inverter [odb::dbInst_create $block $master bad_scan_inverter]
$inverter setLocation {*}[[$target getInst] getLocation]
$inverter setPlacementStatus PLACED
set new_net [odb::dbNet_create $block bad_scan_inverted]
$target disconnect
[$inverter findITerm A] connect $old_net
[$inverter findITerm Y] connect $new_net
$target connect $new_net
puts "bad scan input: [[$target getInst] getName]/SCD now behind bad_scan_inverter (net [$old_net getName] inverted)"
file mkdir [file dirname $out_db]
write_db $out_db
