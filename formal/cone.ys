read_slang --ignore-assertions --top rxc_decimator_mutant ../mutant/rxc_decimator_mutant.sv ../rtl/rxc_dec_filter.sv ../rtl/rxc_dec_queue.sv
hierarchy -top rxc_decimator_mutant
proc
flatten
memory -nomap
memory_map
opt_clean
techmap
opt_clean

# One wire a bit and no aliases, so that a cone holds exactly the bits it depends on. Only
# the ports and the pair register keep their names.
splitnets
rename -hide w:* o:* i:* w:pair_* %u %u %d
opt_clean -purge
select -assert-none t:* t:$_* %d

select -set others o:dec_valid o:dec_beam o:dec_depth o:dec_i o:dec_q o:dec_tag %u %u %u %u %u %ci*
select -set second o:dec_second %ci*

# The cones reach the pair register, and pair_second reaches dec_second alone.
select -assert-min 23 @others w:pair_i* %i
select -assert-min 23 @others w:pair_q* %i
select -assert-min 3 @others w:pair_beam* %i
select -assert-min 1 @others w:pair_tag %i
select -assert-min 1 @second w:pair_second %i
select -assert-none @others w:pair_second %i
tee -q -o cone.txt select -count t:$_DFF_P_
tee -q -a cone.txt select -count @others t:$_DFF_P_ %i
