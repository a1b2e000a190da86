# Clock drivers at the clock ports
# The tree builder puts each root buffer at the centre of its sinks, 60 to
# 106 um north of the port on the south edge, so the external driver (a BUFx2
# in the SDC) would carry that wire alone. A BUFx12 beside each port takes
# over every load of the port net, so the wire to the roots runs from a
# strong driver on the trunk layers.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach port {clk_dsp clk_reg} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  set driver [odb::dbInst_create $block $buffer_master clkbuf_port_$port]
  set net [odb::dbNet_create $block clknet_port_$port]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$driver findITerm A] connect $port_net
  [$driver findITerm Y] connect $net

  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$buffer_master getWidth] / 2}]
  $driver setLocation $x [$core yMin]
  $driver setPlacementStatus PLACED
  puts "clock port $port: [llength $loads] loads moved behind [$driver getName]"
}
global_connect
detailed_placement
check_placement
