script scripts/rtl_equiv/equiv_prep.ys
tee -o build/rtl_equiv/ports.txt select -list gold/i:* gold/o:* gate/i:* gate/o:*
equiv_make -encfile build/rtl_equiv/fsm_encoding.txt gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct -seq 2
tee -o build/rtl_equiv/equiv_status.txt equiv_status
