# Scan flop swap

# replace each flop by its scan twin under the same name; CLK, D and QN carry over, SE and SI stay open until stitching
set scan_rules [split $::env(SCAN_TWINS) " :"]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} {
        continue
    }
    set twin_name [string map $scan_rules [$master getName]]
    set twin [$db findMaster $twin_name]
    if {$twin_name eq [$master getName] || $twin eq "NULL"} {
        lappend kept [$master getName]
        continue
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}
puts "scan: swapped $swapped flops, kept [llength $kept] without a twin ([lsort -unique $kept])"
