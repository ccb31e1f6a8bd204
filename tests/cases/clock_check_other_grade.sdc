# Functional constraints of the other speed grade than the one asked for

set asked_grade [expr {[info exists ::env(CORE_GRADE)] ? $::env(CORE_GRADE) : 1475}]
set ::env(CORE_GRADE) [expr {$asked_grade == 1600 ? 1475 : 1600}]
source constraints/ameland_d2d_func.sdc
set ::env(CORE_GRADE) $asked_grade
