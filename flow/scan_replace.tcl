# scan flops replace plain ones here, because scan_replace crashes once the grid is built
scan_replace

# shift enable on every scan flop, scan data follows after global placement
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set enabled 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  [$inst findITerm SCE] connect $scan_enable
  incr enabled
}
utl::info FLW 901 "scan: $enabled flops on scan_en"

# a buffer for scan_mode, which the port buffering skips because of its case analysis
set port_net [[$block findBTerm scan_mode] getNet]
set buffered [odb::dbNet_create $block scan_mode_buffered]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $buffered
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_mode_buffer]
[$buffer findITerm A] connect $port_net
[$buffer findITerm X] connect $buffered
