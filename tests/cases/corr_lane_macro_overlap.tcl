# Channel store moved onto the code memory and off the manufacturing grid
set block [ord::get_db_block]
set store [$block findInst u_channel_store.u_macro]
$store setPlacementStatus PLACED
$store setLocation 100003 600000
$store setPlacementStatus FIRM
