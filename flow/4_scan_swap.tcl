source flow/settings.tcl
source flow/open.tcl

open_stage 3_pdn 0

# Each plain flip-flop becomes its scan twin of the same drive. Until the chains are stitched, a scan
# flip-flop reloads its own Q in shift, so the netlist stays whole between the stages.
set db [ord::get_db]
set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan: no net on scan_en" }
set swapped 0
set kept 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.*)_(\d+)$} [$master getName] -> family drive]} continue
    if {![dict exists $scan_map $family]} {
        if {[$master isSequential] && ![$master isBlock]} { incr kept }
        continue
    }
    set twin [$db findMaster [dict get $scan_map $family]_$drive]
    if {$twin eq "NULL"} { set twin [$db findMaster [dict get $scan_map $family]_1] }
    set name [$inst getName]
    set scan [odb::dbInst_create [block] $twin ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    set q [[$inst findITerm Q] getNet]
    [$scan findITerm SCD] connect $q
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
puts "scan: $swapped flip-flops swapped, $kept other sequential cells (clock gates) kept"

save_stage 4_scan_swap
