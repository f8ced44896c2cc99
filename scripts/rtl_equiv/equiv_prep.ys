read_rtlil build/rtl_equiv/gold.il
read_rtlil -overwrite build/rtl_equiv/gate.il
cd gate
rename \g_lane[0].u_lane.column[0] \g_lane[0].u_lane.column_word[0]
rename \g_lane[0].u_lane.column[1] \g_lane[0].u_lane.column_word[1]
add -wire \g_lane[0].u_lane.column[0] 14
connect -set \g_lane[0].u_lane.column[0] \g_lane[0].u_lane.column_word[0][13:0]
add -wire \g_lane[0].u_lane.column[1] 14
connect -set \g_lane[0].u_lane.column[1] \g_lane[0].u_lane.column_word[0][27:14]
add -wire \g_lane[0].u_lane.column[2] 14
connect -set \g_lane[0].u_lane.column[2] \g_lane[0].u_lane.column_word[0][41:28]
add -wire \g_lane[0].u_lane.column[3] 14
connect -set \g_lane[0].u_lane.column[3] \g_lane[0].u_lane.column_word[0][55:42]
add -wire \g_lane[0].u_lane.column[4] 14
connect -set \g_lane[0].u_lane.column[4] \g_lane[0].u_lane.column_word[1][13:0]
add -wire \g_lane[0].u_lane.column[5] 14
connect -set \g_lane[0].u_lane.column[5] \g_lane[0].u_lane.column_word[1][27:14]
add -wire \g_lane[0].u_lane.column[6] 14
connect -set \g_lane[0].u_lane.column[6] \g_lane[0].u_lane.column_word[1][41:28]
add -wire \g_lane[0].u_lane.column[7] 14
connect -set \g_lane[0].u_lane.column[7] \g_lane[0].u_lane.column_word[1][55:42]
rename \g_lane[0].u_lane.column_one[0] \g_lane[0].u_lane.column_one_word[0]
rename \g_lane[0].u_lane.column_one[1] \g_lane[0].u_lane.column_one_word[1]
add -wire \g_lane[0].u_lane.column_one[0] 15
connect -set \g_lane[0].u_lane.column_one[0] \g_lane[0].u_lane.column_one_word[0][14:0]
add -wire \g_lane[0].u_lane.column_one[1] 15
connect -set \g_lane[0].u_lane.column_one[1] \g_lane[0].u_lane.column_one_word[0][29:15]
add -wire \g_lane[0].u_lane.column_one[2] 15
connect -set \g_lane[0].u_lane.column_one[2] \g_lane[0].u_lane.column_one_word[0][44:30]
add -wire \g_lane[0].u_lane.column_one[3] 15
connect -set \g_lane[0].u_lane.column_one[3] \g_lane[0].u_lane.column_one_word[0][59:45]
add -wire \g_lane[0].u_lane.column_one[4] 15
connect -set \g_lane[0].u_lane.column_one[4] \g_lane[0].u_lane.column_one_word[1][14:0]
add -wire \g_lane[0].u_lane.column_one[5] 15
connect -set \g_lane[0].u_lane.column_one[5] \g_lane[0].u_lane.column_one_word[1][29:15]
add -wire \g_lane[0].u_lane.column_one[6] 15
connect -set \g_lane[0].u_lane.column_one[6] \g_lane[0].u_lane.column_one_word[1][44:30]
add -wire \g_lane[0].u_lane.column_one[7] 15
connect -set \g_lane[0].u_lane.column_one[7] \g_lane[0].u_lane.column_one_word[1][59:45]
rename \g_lane[0].u_lane.column_two[0] \g_lane[0].u_lane.column_two_word[0]
rename \g_lane[0].u_lane.column_two[1] \g_lane[0].u_lane.column_two_word[1]
add -wire \g_lane[0].u_lane.column_two[0] 17
connect -set \g_lane[0].u_lane.column_two[0] \g_lane[0].u_lane.column_two_word[0][16:0]
add -wire \g_lane[0].u_lane.column_two[1] 17
connect -set \g_lane[0].u_lane.column_two[1] \g_lane[0].u_lane.column_two_word[0][33:17]
add -wire \g_lane[0].u_lane.column_two[2] 17
connect -set \g_lane[0].u_lane.column_two[2] \g_lane[0].u_lane.column_two_word[0][50:34]
add -wire \g_lane[0].u_lane.column_two[3] 17
connect -set \g_lane[0].u_lane.column_two[3] \g_lane[0].u_lane.column_two_word[0][67:51]
add -wire \g_lane[0].u_lane.column_two[4] 17
connect -set \g_lane[0].u_lane.column_two[4] \g_lane[0].u_lane.column_two_word[1][16:0]
add -wire \g_lane[0].u_lane.column_two[5] 17
connect -set \g_lane[0].u_lane.column_two[5] \g_lane[0].u_lane.column_two_word[1][33:17]
add -wire \g_lane[0].u_lane.column_two[6] 17
connect -set \g_lane[0].u_lane.column_two[6] \g_lane[0].u_lane.column_two_word[1][50:34]
add -wire \g_lane[0].u_lane.column_two[7] 17
connect -set \g_lane[0].u_lane.column_two[7] \g_lane[0].u_lane.column_two_word[1][67:51]
rename \g_lane[0].u_lane.row_one[0] \g_lane[0].u_lane.row_one_word[0]
rename \g_lane[0].u_lane.row_one[1] \g_lane[0].u_lane.row_one_word[1]
add -wire \g_lane[0].u_lane.row_one[0] 12
connect -set \g_lane[0].u_lane.row_one[0] \g_lane[0].u_lane.row_one_word[0][11:0]
add -wire \g_lane[0].u_lane.row_one[1] 12
connect -set \g_lane[0].u_lane.row_one[1] \g_lane[0].u_lane.row_one_word[0][23:12]
add -wire \g_lane[0].u_lane.row_one[2] 12
connect -set \g_lane[0].u_lane.row_one[2] \g_lane[0].u_lane.row_one_word[0][35:24]
add -wire \g_lane[0].u_lane.row_one[3] 12
connect -set \g_lane[0].u_lane.row_one[3] \g_lane[0].u_lane.row_one_word[0][47:36]
add -wire \g_lane[0].u_lane.row_one[4] 12
connect -set \g_lane[0].u_lane.row_one[4] \g_lane[0].u_lane.row_one_word[1][11:0]
add -wire \g_lane[0].u_lane.row_one[5] 12
connect -set \g_lane[0].u_lane.row_one[5] \g_lane[0].u_lane.row_one_word[1][23:12]
add -wire \g_lane[0].u_lane.row_one[6] 12
connect -set \g_lane[0].u_lane.row_one[6] \g_lane[0].u_lane.row_one_word[1][35:24]
add -wire \g_lane[0].u_lane.row_one[7] 12
connect -set \g_lane[0].u_lane.row_one[7] \g_lane[0].u_lane.row_one_word[1][47:36]
rename \g_lane[1].u_lane.column[0] \g_lane[1].u_lane.column_word[0]
rename \g_lane[1].u_lane.column[1] \g_lane[1].u_lane.column_word[1]
add -wire \g_lane[1].u_lane.column[0] 14
connect -set \g_lane[1].u_lane.column[0] \g_lane[1].u_lane.column_word[0][13:0]
add -wire \g_lane[1].u_lane.column[1] 14
connect -set \g_lane[1].u_lane.column[1] \g_lane[1].u_lane.column_word[0][27:14]
add -wire \g_lane[1].u_lane.column[2] 14
connect -set \g_lane[1].u_lane.column[2] \g_lane[1].u_lane.column_word[0][41:28]
add -wire \g_lane[1].u_lane.column[3] 14
connect -set \g_lane[1].u_lane.column[3] \g_lane[1].u_lane.column_word[0][55:42]
add -wire \g_lane[1].u_lane.column[4] 14
connect -set \g_lane[1].u_lane.column[4] \g_lane[1].u_lane.column_word[1][13:0]
add -wire \g_lane[1].u_lane.column[5] 14
connect -set \g_lane[1].u_lane.column[5] \g_lane[1].u_lane.column_word[1][27:14]
add -wire \g_lane[1].u_lane.column[6] 14
connect -set \g_lane[1].u_lane.column[6] \g_lane[1].u_lane.column_word[1][41:28]
add -wire \g_lane[1].u_lane.column[7] 14
connect -set \g_lane[1].u_lane.column[7] \g_lane[1].u_lane.column_word[1][55:42]
rename \g_lane[1].u_lane.column_one[0] \g_lane[1].u_lane.column_one_word[0]
rename \g_lane[1].u_lane.column_one[1] \g_lane[1].u_lane.column_one_word[1]
add -wire \g_lane[1].u_lane.column_one[0] 15
connect -set \g_lane[1].u_lane.column_one[0] \g_lane[1].u_lane.column_one_word[0][14:0]
add -wire \g_lane[1].u_lane.column_one[1] 15
connect -set \g_lane[1].u_lane.column_one[1] \g_lane[1].u_lane.column_one_word[0][29:15]
add -wire \g_lane[1].u_lane.column_one[2] 15
connect -set \g_lane[1].u_lane.column_one[2] \g_lane[1].u_lane.column_one_word[0][44:30]
add -wire \g_lane[1].u_lane.column_one[3] 15
connect -set \g_lane[1].u_lane.column_one[3] \g_lane[1].u_lane.column_one_word[0][59:45]
add -wire \g_lane[1].u_lane.column_one[4] 15
connect -set \g_lane[1].u_lane.column_one[4] \g_lane[1].u_lane.column_one_word[1][14:0]
add -wire \g_lane[1].u_lane.column_one[5] 15
connect -set \g_lane[1].u_lane.column_one[5] \g_lane[1].u_lane.column_one_word[1][29:15]
add -wire \g_lane[1].u_lane.column_one[6] 15
connect -set \g_lane[1].u_lane.column_one[6] \g_lane[1].u_lane.column_one_word[1][44:30]
add -wire \g_lane[1].u_lane.column_one[7] 15
connect -set \g_lane[1].u_lane.column_one[7] \g_lane[1].u_lane.column_one_word[1][59:45]
rename \g_lane[1].u_lane.column_two[0] \g_lane[1].u_lane.column_two_word[0]
rename \g_lane[1].u_lane.column_two[1] \g_lane[1].u_lane.column_two_word[1]
add -wire \g_lane[1].u_lane.column_two[0] 17
connect -set \g_lane[1].u_lane.column_two[0] \g_lane[1].u_lane.column_two_word[0][16:0]
add -wire \g_lane[1].u_lane.column_two[1] 17
connect -set \g_lane[1].u_lane.column_two[1] \g_lane[1].u_lane.column_two_word[0][33:17]
add -wire \g_lane[1].u_lane.column_two[2] 17
connect -set \g_lane[1].u_lane.column_two[2] \g_lane[1].u_lane.column_two_word[0][50:34]
add -wire \g_lane[1].u_lane.column_two[3] 17
connect -set \g_lane[1].u_lane.column_two[3] \g_lane[1].u_lane.column_two_word[0][67:51]
add -wire \g_lane[1].u_lane.column_two[4] 17
connect -set \g_lane[1].u_lane.column_two[4] \g_lane[1].u_lane.column_two_word[1][16:0]
add -wire \g_lane[1].u_lane.column_two[5] 17
connect -set \g_lane[1].u_lane.column_two[5] \g_lane[1].u_lane.column_two_word[1][33:17]
add -wire \g_lane[1].u_lane.column_two[6] 17
connect -set \g_lane[1].u_lane.column_two[6] \g_lane[1].u_lane.column_two_word[1][50:34]
add -wire \g_lane[1].u_lane.column_two[7] 17
connect -set \g_lane[1].u_lane.column_two[7] \g_lane[1].u_lane.column_two_word[1][67:51]
rename \g_lane[1].u_lane.row_one[0] \g_lane[1].u_lane.row_one_word[0]
rename \g_lane[1].u_lane.row_one[1] \g_lane[1].u_lane.row_one_word[1]
add -wire \g_lane[1].u_lane.row_one[0] 12
connect -set \g_lane[1].u_lane.row_one[0] \g_lane[1].u_lane.row_one_word[0][11:0]
add -wire \g_lane[1].u_lane.row_one[1] 12
connect -set \g_lane[1].u_lane.row_one[1] \g_lane[1].u_lane.row_one_word[0][23:12]
add -wire \g_lane[1].u_lane.row_one[2] 12
connect -set \g_lane[1].u_lane.row_one[2] \g_lane[1].u_lane.row_one_word[0][35:24]
add -wire \g_lane[1].u_lane.row_one[3] 12
connect -set \g_lane[1].u_lane.row_one[3] \g_lane[1].u_lane.row_one_word[0][47:36]
add -wire \g_lane[1].u_lane.row_one[4] 12
connect -set \g_lane[1].u_lane.row_one[4] \g_lane[1].u_lane.row_one_word[1][11:0]
add -wire \g_lane[1].u_lane.row_one[5] 12
connect -set \g_lane[1].u_lane.row_one[5] \g_lane[1].u_lane.row_one_word[1][23:12]
add -wire \g_lane[1].u_lane.row_one[6] 12
connect -set \g_lane[1].u_lane.row_one[6] \g_lane[1].u_lane.row_one_word[1][35:24]
add -wire \g_lane[1].u_lane.row_one[7] 12
connect -set \g_lane[1].u_lane.row_one[7] \g_lane[1].u_lane.row_one_word[1][47:36]
rename \u_evaluator.half_bits[0] \u_evaluator.half_bits_word[0]
add -wire \u_evaluator.half_bits[0] 13
connect -set \u_evaluator.half_bits[0] \u_evaluator.half_bits_word[0][12:0]
add -wire \u_evaluator.half_bits[1] 13
connect -set \u_evaluator.half_bits[1] \u_evaluator.half_bits_word[0][25:13]
rename \u_vector_store.seed_pending_bank[0] \u_vector_store.seed_pending_bank_word[0]
add -wire \u_vector_store.seed_pending_bank[0] 3
connect -set \u_vector_store.seed_pending_bank[0] \u_vector_store.seed_pending_bank_word[0][2:0]
add -wire \u_vector_store.seed_pending_bank[1] 3
connect -set \u_vector_store.seed_pending_bank[1] \u_vector_store.seed_pending_bank_word[0][5:3]
cd ..
cd gold
expose -input t:fakeram_256x128 %x:+[rd_out] t:fakeram_256x128 %d
expose -input t:ICGx1_ASAP7_75t_R %x:+[GCLK] t:ICGx1_ASAP7_75t_R %d
expose t:fakeram_256x128 %x:+[ce_in,we_in,addr_in,wd_in] t:fakeram_256x128 %d
expose t:ICGx1_ASAP7_75t_R %x:+[ENA,SE] t:ICGx1_ASAP7_75t_R %d
delete t:fakeram_256x128 t:ICGx1_ASAP7_75t_R
cd ..
cd gate
expose -input t:fakeram_256x128 %x:+[rd_out] t:fakeram_256x128 %d
expose -input t:ICGx1_ASAP7_75t_R %x:+[GCLK] t:ICGx1_ASAP7_75t_R %d
expose t:fakeram_256x128 %x:+[ce_in,we_in,addr_in,wd_in] t:fakeram_256x128 %d
expose t:ICGx1_ASAP7_75t_R %x:+[ENA,SE] t:ICGx1_ASAP7_75t_R %d
delete t:fakeram_256x128 t:ICGx1_ASAP7_75t_R
cd ..
