# a delay cell under a name of no step, on nets that no path times
read_db $::env(DATABASE)
set block [ord::get_db_block]
set cell [odb::dbInst_create $block [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R] delay_stray]
[$cell findITerm A] connect [odb::dbNet_create $block delay_stray_in]
[$cell findITerm Y] connect [odb::dbNet_create $block delay_stray_out]
write_db $::env(OUT)
