# a patch that moves a cell, which the metal-only check must refuse
buffer_pair {g_channel[1].u_channel.rx_kind_q[0]} D
set spare [[ord::get_db_block] findInst spare_00_nor2]
$spare setDoNotTouch 0
$spare setLocation {*}[lmap coordinate [$spare getLocation] {expr {$coordinate + 216}}]
