# the reorder's removal of unloaded scan repeaters, on a placed layout with planted chains
# Each case plants a two-cell repeater chain on a scan link, leaves its end without a load and
# runs the removal block of flow/scan_reorder.tcl as it stands, or with the repeater test of
# release 1.2 for the CKINVDC case, which must then keep the chain.
source flow/common.tcl

read_views
read_db $results/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set db [ord::get_db]

set text [exec cat flow/scan_reorder.tcl]
set first [string first "# scan-only nets and repeaters left without a load" $text]
set last [string first "\n" $text [string first {puts "scan reorder: removed} $text]]
if {$first < 0 || $last < 0} {
  error "reorder cleanup: the removal block of flow/scan_reorder.tcl was not found"
}
set removal [string range $text $first $last]

proc plant {tag masters} {
  global block db
  set link ""
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    foreach pin [$net getITerms] {
      if {[[$pin getMTerm] getName] eq "SI"} {
        set link $net
      }
    }
    if {$link ne ""} break
  }
  if {$link eq ""} {
    error "reorder cleanup: no scan link in the layout"
  }
  set input $link
  set cells {}
  foreach master $masters {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${tag}_[llength $cells]]
    set output [odb::dbNet_create $block ${tag}_net[llength $cells]]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lappend cells [$inst getName]
    set input $output
  }
  return [list [$input getName] $cells [$link getName]]
}

set failures 0
foreach {tag masters old} {
  ckinv {CKINVDCx20_ASAP7_75t_R CKINVDCx14_ASAP7_75t_R} 0
  buffer {BUFx4_ASAP7_75t_R INVx2_ASAP7_75t_R} 0
  ckinv_release_1_2 {CKINVDCx20_ASAP7_75t_R CKINVDCx14_ASAP7_75t_R} 1
} {
  lassign [plant $tag $masters] end cells link
  set code $removal
  if {$old} {
    set code [string map [list {^(CK)?(BUF|INV|HB)} {^(BUF|INV|HB)}] $code]
  }
  set unloaded [list $end]
  eval $code
  set left [lmap name $cells { expr {[$block findInst $name] ne "NULL" ? $name : [continue]} }]
  set link_kept [expr {[$block findNet $link] ne "NULL"}]
  set expected [expr {$old ? [llength $cells] : 0}]
  if {[llength $left] == $expected && $link_kept} {
    puts "PASS  reorder cleanup $tag: [llength $cells] planted, [llength $left] left, link $link kept"
  } else {
    puts "FAIL  reorder cleanup $tag: [llength $cells] planted, [llength $left] left ($left), link kept $link_kept"
    incr failures
  }
  foreach name $left {
    odb::dbInst_destroy [$block findInst $name]
  }
}
if {$failures} {
  error "reorder cleanup: $failures cases failed"
}
