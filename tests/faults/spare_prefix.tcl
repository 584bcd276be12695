# ============================================================================
# spare_prefix.tcl : deliberate test bug, a spare flip-flop loses its prefix
# ============================================================================
# INPUT_DB=DB OUTPUT_DB=COPY SPARE_CASE=kept|lost, run by the layout tool.
# kept writes the database with a spare scan flip-flop off every chain, as
# the spare groups leave it. lost renames that flip-flop without its prefix,
# so the chain check must count a scan flip-flop that no chain reaches. A
# database without spare flip-flops gets one beside an existing scan
# flip-flop first.

source flow/common/scan_stitch.tcl
read_db $::env(INPUT_DB)

set case $::env(SPARE_CASE)
if {$case ni {kept lost}} {
    error "spare_prefix: SPARE_CASE is '$case', not kept or lost"
}

set block [ord::get_db_block]
set spare ""
set model ""
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[string match $spare_prefix* [$inst getName]]} {
        set spare $inst
        break
    }
    if {$model eq "" && [[$inst findITerm SI] getNet] ne "NULL"} {
        set model $inst
    }
}

if {$spare eq ""} {
    set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
    set spare [odb::dbInst_create $block $master ${spare_prefix}fault_flop]
    lassign [$model getLocation] x y
    $spare setOrient [$model getOrient]
    $spare setLocation [expr {$x + [[$model getMaster] getWidth]}] $y
    $spare setPlacementStatus PLACED
    [$spare findITerm CLK] connect [[$model findITerm CLK] getNet]
    puts "spare_prefix: no spare flip-flop, [$spare getName] added beside [$model getName]"
}

if {$case eq "lost"} {
    set old [$spare getName]
    $spare rename [string range $old [string length $spare_prefix] end]
    puts "spare_prefix: $old renamed [$spare getName]"
} else {
    puts "spare_prefix: [$spare getName] kept"
}

write_db $::env(OUTPUT_DB)
