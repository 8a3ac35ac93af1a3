# Interface version 2 at gate level, on the base's existing nets
#
# net NAME REGISTER PIN      the net on a pin of a register that synthesis kept
# cut OLD REGISTER PIN NEW   the pin's net is OLD, and the pin moves to NEW
# gate KIND OUT IN ...       inputs in the cell's pin order, 0 and 1 for ties
# flop NAME D QN             a spare scan flop; QN is its output net
# near CELL REGISTER         the cell takes a spare beside the register
# midway CELL                a repeater: it takes the spare that splits its
#                            way most evenly
# beside CELL OTHER          the cell takes a spare beside another of the patch
# tap NET REGISTER           the net is taken from its copy nearest the register
#
# Every kept register drives its net from QN, so the names ending in n are
# the registers' complements.

# Combiner: clip flag of the sample in total_real and total_imag
foreach bit {15 16 17 18 19 20 21 22} {
  net rn$bit u_combiner.total_real\[$bit\] QN
  net in$bit u_combiner.total_imag\[$bit\] QN
}
net valid_n u_combiner.total_valid QN
net replay_n u_combiner.total_replay QN
net combiner_running_n u_core_reset_tree.reset_out\[2\] QN

gate xor2 real_diff1 rn15 rn16
gate xor2 real_diff2 rn16 rn17
gate xor2 real_diff3 rn17 rn18
gate xor2 real_diff4 rn18 rn19
gate xor2 real_diff5 rn19 rn20
gate xor2 real_diff6 rn20 rn21
gate xor2 real_diff7 rn21 rn22
gate nor2 real_same1 real_diff1 real_diff2
gate nor2 real_same2 real_diff3 real_diff4
gate nor2 real_same3 real_diff5 real_diff6
gate inv real_same4 real_diff7
gate nand2 real_low_clip real_same1 real_same2
gate nand2 real_high_clip real_same3 real_same4
gate nor2 real_fits real_low_clip real_high_clip

gate xnor2 imag_same1 in15 in16
gate xnor2 imag_same2 in16 in17
gate xnor2 imag_same3 in17 in18
gate xnor2 imag_same4 in18 in19
gate xnor2 imag_same5 in19 in20
gate xnor2 imag_same6 in20 in21
gate xnor2 imag_same7 in21 in22
gate nand2 imag_diff1 imag_same1 imag_same2
gate nand2 imag_diff2 imag_same3 imag_same4
gate nand2 imag_diff3 imag_same5 imag_same6
gate inv imag_diff4 imag_same7
gate nor2 imag_low_fits imag_diff1 imag_diff2
gate nor2 imag_high_fits imag_diff3 imag_diff4
gate nand2 imag_clip imag_low_fits imag_high_fits

gate inv real_clip real_fits
gate nor2 both_fit real_clip imag_clip
gate inv combiner_reset combiner_running_n
gate nor2 valid valid_n combiner_reset
gate nand2 no_transmit valid replay_n
gate nor2 late_clipped_d no_transmit both_fit
flop late_clipped late_clipped_d late_clipped_n

# Registers: the words ID, a read of CLIP_COUNT and a CONTROL write with
# CLIP_CLEAR, decoded from the request into spare flops at every edge. The
# decode sits in the AXI corner, where the request leaves its registers early
# in the cycle. Each word flop is placed to split the way to the registers
# between the decode's cycle and the response's, since no spare lies beside
# the store macros, and a buffer at the flop drives the rest of the way.
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13} {
  net request_address_n$bit u_axi.address\[$bit\] QN
  tap request_address_n$bit u_axi.address\[$bit\]
}
net request_write_n u_axi.is_write QN
net request_data_n2 u_axi.write_data\[2\] QN
tap request_write_n u_axi.is_write
tap request_data_n2 u_axi.write_data\[2\]

gate nand2 address_set1 request_address_n1 request_address_n2
gate nand2 address_set2 request_address_n4 request_address_n5
gate nand2 address_set3 request_address_n6 request_address_n7
gate nand2 address_set4 request_address_n8 request_address_n9
gate nand2 address_set5 request_address_n10 request_address_n11
gate nand2 address_set6 request_address_n12 request_address_n13
gate nor2 address_clear1 address_set1 address_set2
gate nor2 address_clear2 address_set3 address_set4
gate nor2 address_clear3 address_set5 address_set6
gate nand2 address_low_n address_clear1 address_clear2

gate inv address3 request_address_n3
gate inv address0 request_address_n0
gate nor2 id_bits address3 address0
gate nand2 read_low_n request_address_n0 request_write_n
gate nor2 clip_bits request_address_n3 read_low_n
gate nor2 control_write request_address_n0 request_write_n
gate nand2 control_bits_n control_write request_address_n3
gate nor2 clear_bits control_bits_n request_data_n2
gate nand2 id_high_n address_clear3 id_bits
gate nand2 clip_high_n address_clear3 clip_bits
gate nand2 clear_high_n address_clear3 clear_bits
gate nor2 id_word_d address_low_n id_high_n
gate nor2 clip_word_d address_low_n clip_high_n
gate nor2 clear_word_d address_low_n clear_high_n
foreach word {id clip clear} {
  gate buf ${word}_word_west ${word}_word_d
  near ${word}_word_west u_axi.address\[0\]
  flop ${word}_word ${word}_word_west ${word}_word_n
  midway ${word}_word
  gate buf ${word}_word_far_n ${word}_word_n
  beside ${word}_word_far_n ${word}_word
}

# Registers: the executing cycle of an access, out of reset. Each word is
# joined with the reset first, so that the state's own decode is three cells
# from the response.
foreach bit {0 1 2} {
  net state_n$bit u_regs.state\[$bit\] QN
  net run_state_n$bit u_sequencer.state\[$bit\] QN
}
net write_data_n0 u_regs.write_data\[0\] QN
net running_n_base u_core_reset_tree.reset_out\[6\] QN

# The reset reaches the patch through one buffer, so that the base's reset
# tree sees one load more, not several
gate buf running_n running_n_base
gate inv reset running_n

gate nor2 id_running reset id_word_far_n
gate nor2 clip_running reset clip_word_far_n
gate nor2 clear_running reset clear_word_far_n
foreach word {id clip clear} {
  near ${word}_running u_regs.state\[0\]
}

gate nand2 waiting state_n1 state_n2
gate nor2 executing_id waiting state_n0
gate nor2 executing_clip waiting state_n0
gate nor2 executing_clear waiting state_n0

gate nand2 id_flip_n executing_id id_running
gate nand2 clip_taken_n_low executing_clip clip_running
gate nand2 clip_taken_n_high executing_clip clip_running
gate nand2 clip_taken_n executing_clip clip_running

# Registers: CONTROL.CLIP_CLEAR, unless the write is refused, into a spare
# flop that clears the count at the next edge. The run state crosses from the
# sequencer to the refusal gate through a repeater.
gate nand2 run_low_n run_state_n0 run_state_n1
gate inv run_state2 run_state_n2
gate nor2 run_idle run_low_n run_state2
gate buf run_idle_far run_idle
midway run_idle_far
gate nor2 refused write_data_n0 run_idle_far
gate nand2 clear_request_n executing_clear clear_running
gate nor2 clip_clear_d clear_request_n refused
flop clip_clear clip_clear_d clip_clear_n

# Registers: clip count, saturating at 255
# The carries look ahead over pairs and quads of count bits, and the
# saturation is a flag of its own, set as the count steps from 254 to 255, so
# that no path from a count bit to its next value is more than six cells deep.
gate nor2 ones01 count_n0 count_n1
gate nor2 ones23 count_n2 count_n3
gate nor2 ones45 count_n4 count_n5
gate nor2 ones67 count_n6 count_n7
gate nand2 below4_n ones01 ones23
gate nand2 upper_n ones45 ones67

gate inv full full_n
gate nor2 carry0 late_clipped_n full
gate nor2 carry0_high late_clipped_n full

gate inv below1 count_n0
gate inv below2_n ones01
gate nor2 below3 below2_n count_n2
gate inv below4 below4_n
gate nor2 below5 below4_n count_n4
gate inv ones45_n ones45
gate nor2 below6 below4_n ones45_n
gate inv count_bit6 count_n6
gate nand2 upper6_n ones45 count_bit6
gate nor2 below7 below4_n upper6_n

gate nand2 carry_n1 carry0 below1
gate nand2 carry_n2 carry0 ones01
gate nand2 carry_n3 carry0 below3
gate nand2 carry_n4 carry0_high below4
gate nand2 carry_n5 carry0_high below5
gate nand2 carry_n6 carry0_high below6
gate nand2 carry_n7 carry0_high below7
gate inv carry_n0 carry0

# The flag: set at 254 with a clipped sample, kept until a clear or reset
gate nor2 ones1_zero0 count_n1 below1
gate nand2 almost_low_n ones23 ones1_zero0
gate nor2 almost almost_low_n upper_n
gate nand2 full_kill running_n clip_clear_n
gate inv full_run full_kill
gate nand2 keep_n full_run full
gate nor2 armed full_kill late_clipped_n
gate nand2 hit_n armed almost
gate nand2 full_d keep_n hit_n
flop clip_full full_d full_n

foreach pair {0 1 2 3} {
  gate nand2 count_kill$pair running_n clip_clear_n
}
foreach bit {0 1 2 3 4 5 6 7} {
  set kill count_kill[expr {$bit / 2}]
  gate xnor2 toggled$bit count_n$bit carry_n$bit
  gate nor2 count_d$bit $kill toggled$bit
  flop count$bit count_d$bit count_n$bit
}

# Registers: read data and response
# Each term is one XOR at the flop's input, and the gate that selects a count
# bit sits beside it. A buffer at each count flop drives the long wire to it,
# so that the counter's own paths do not carry that load. Version 1 leaves 0 in the count
# bits and in bit 9 of ID, and 1 in bit 8 of ID and in the error of an access
# to 0x0020.
foreach bit {0 1 2 3 4 5 6 7} {
  cut data_old$bit u_regs.response_data\[$bit\] D data_new$bit
  set select [expr {$bit < 4 ? "clip_taken_n_low" : "clip_taken_n_high"}]
  gate buf count_far_n$bit count_n$bit
  gate nor2 count_read$bit count_far_n$bit $select
  gate xor2 data_new$bit data_old$bit count_read$bit
  near count_read$bit u_regs.response_data\[$bit\]
  near data_new$bit u_regs.response_data\[$bit\]
}

cut data_old8 u_regs.response_data\[8\] D data_new8
cut data_old9 u_regs.response_data\[9\] D data_new9
gate xnor2 data_new8 data_old8 id_flip_n
gate xnor2 data_new9 data_old9 id_flip_n
near data_new8 u_regs.response_data\[8\]
near data_new9 u_regs.response_data\[9\]

cut error_old u_regs.response_error D error_new
gate xnor2 error_new error_old clip_taken_n
near error_new u_regs.response_error
