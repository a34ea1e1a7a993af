# full scan before the power grid is built, because scan_replace crashes on IHP once it is
scan_replace

set block [ord::get_db_block]
set enable [$block findBTerm scan_en]
set enable_net [$enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable connect $enable_net
}
set count 0
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {[string match *_sdf* [[$inst getMaster] getName]] && $sce ne "NULL" && [$sce getNet] eq "NULL"} {
    $sce connect $enable_net
    incr count
  }
}
utl::info FLW 4 "scan enable reaches $count flops"
