source $::env(PROJECT_DIR)/flow/common/setup.tcl
load_stage 2_pdn

# SCAN SWAP
# Each plain flip-flop is replaced by its scan twin under the same name, with the same
# connections and the enable on scan_en. Scan inputs are joined when the chains are stitched.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    if {![$master isBlock] && [$master isSequential] && ![string match DFFASRHQNx1_* [$master getName]] && ![string match ICG* [$master getName]]} {
      error "[$inst getName] is a [$master getName], which has no scan twin"
    }
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "Scan swap: $swapped flip-flops"

save_stage 3_scan_swap
