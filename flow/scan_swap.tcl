source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# scan enable net
set enable_port [$block findBTerm $scan_enable_port]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# the scan flop keeps the drive and the Vt of the flop that it replaces,
# and its QN follows D while SE is low
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match $flop_pattern $master_name]} {
    if {[string match DFF* $master_name]} {
      dict incr others $master_name
    }
    continue
  }
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    error "cannot read the drive and Vt of $master_name"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}
puts "scan: $swapped flops swapped for SDFH"

# clock gates: synthesis ties the test enable of the gates that it infers
# low, which would hold their registers in shift; every gate takes the scan
# enable, as the RTL's own gates do, and tie cells left without loads go
set rewired 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net eq $enable_net} {
    continue
  }
  if {$net ne "NULL"} {
    $se disconnect
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $net
    }
  }
  $se connect $enable_net
  incr rewired
}
puts "scan: $rewired clock gates take the scan enable"
dict for {master_name count} $others {
  puts "scan: $count $master_name have no scan twin and stay off the chains"
}

global_connect

write_db $build_dir/3_scan.odb
