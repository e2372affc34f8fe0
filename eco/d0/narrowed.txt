# registers whose load condition d0 narrows: d0 name, c1 name, d0's load condition. B, E
# and I stand for the bank, the entry and the bit, the same on both sides.
g_bank[B].u_bank.g_part[E].row_q[I] g_bank[B].u_bank.part_row_slot[E][I] part_valid && part_write == E
g_bank[B].u_bank.g_part[E].value_q[I] g_bank[B].u_bank.part_value_slot[E][I] part_valid && part_write == E
g_bank[B].u_bank.g_part[E].entry_q[I] g_bank[B].u_bank.part_entry_slot[E][I] part_valid && part_write == E
g_bank[B].u_bank.g_part[E].tag_q[I] g_bank[B].u_bank.part_tag_slot[E][I] part_valid && part_write == E
g_bank[B].u_bank.g_close[E].row_q[I] g_bank[B].u_bank.close_row_slot[E][I] close_valid && close_write == E
g_bank[B].u_bank.g_close[E].entry_q[I] g_bank[B].u_bank.close_entry_slot[E][I] close_valid && close_write == E
g_bank[B].u_bank.g_close[E].tag_q[I] g_bank[B].u_bank.close_tag_slot[E][I] close_valid && close_write == E
g_bank[B].u_bank.g_close[E].count_q[I] g_bank[B].u_bank.close_count_slot[E][I] close_valid && close_write == E
g_bank[B].u_bank.g_done[E].row_q[I] g_bank[B].u_bank.done_row_slot[E][I] done_push && done_write == E
g_bank[B].u_bank.g_done[E].sum_q[I] g_bank[B].u_bank.done_sum_slot[E][I] done_push && done_write == E
g_bank[B].u_bank.issue_part g_bank[B].u_bank.issue_part part_head || close_head
g_bank[B].u_bank.issue_close g_bank[B].u_bank.issue_close part_head || close_head
g_bank[B].u_bank.issue_entry[I] g_bank[B].u_bank.issue_entry[I] part_head || close_head
g_bank[B].u_bank.issue_tag[I] g_bank[B].u_bank.issue_tag[I] part_head || close_head
g_bank[B].u_bank.issue_row[I] g_bank[B].u_bank.issue_row[I] part_head || close_head
g_bank[B].u_bank.issue_value[I] g_bank[B].u_bank.issue_value[I] part_head || close_head
g_bank[B].u_bank.issue_addend[I] g_bank[B].u_bank.issue_addend[I] part_head || close_head
g_bank[B].u_bank.read_part g_bank[B].u_bank.read_part issue_valid
g_bank[B].u_bank.read_close g_bank[B].u_bank.read_close issue_valid
g_bank[B].u_bank.read_entry[I] g_bank[B].u_bank.read_entry[I] issue_valid
g_bank[B].u_bank.read_tag[I] g_bank[B].u_bank.read_tag[I] issue_valid
g_bank[B].u_bank.read_row[I] g_bank[B].u_bank.read_row[I] issue_valid
g_bank[B].u_bank.read_value[I] g_bank[B].u_bank.read_value[I] issue_valid
g_bank[B].u_bank.read_addend[I] g_bank[B].u_bank.read_addend[I] issue_valid
g_bank[B].u_bank.stored[I] g_bank[B].u_bank.stored[I] read_valid
g_bank[B].u_bank.add_part g_bank[B].u_bank.add_part read_valid
g_bank[B].u_bank.add_close g_bank[B].u_bank.add_close read_valid
g_bank[B].u_bank.add_entry[I] g_bank[B].u_bank.add_entry[I] read_valid
g_bank[B].u_bank.add_tag[I] g_bank[B].u_bank.add_tag[I] read_valid
g_bank[B].u_bank.add_row[I] g_bank[B].u_bank.add_row[I] read_valid
g_bank[B].u_bank.add_value[I] g_bank[B].u_bank.add_value[I] read_valid
g_bank[B].u_bank.add_addend[I] g_bank[B].u_bank.add_addend[I] read_valid
g_bank[B].u_bank.u_add.sign_q g_bank[B].u_bank.u_add.sign_q add_valid
g_bank[B].u_bank.u_add.exp_q[I] g_bank[B].u_bank.u_add.exp_q[I] add_valid
g_bank[B].u_bank.u_add.big_q[I] g_bank[B].u_bank.u_add.big_q[I] add_valid
g_bank[B].u_bank.u_add.small_q[I] g_bank[B].u_bank.u_add.small_q[I] add_valid
g_bank[B].u_bank.u_add.subtract_q g_bank[B].u_bank.u_add.subtract_q add_valid
g_bank[B].u_bank.u_add.near_q g_bank[B].u_bank.u_add.near_q add_valid
g_bank[B].u_bank.u_add.nan_q g_bank[B].u_bank.u_add.nan_q add_valid
g_bank[B].u_bank.u_add.inf_q g_bank[B].u_bank.u_add.inf_q add_valid
g_bank[B].u_bank.u_add.inf_sign_q g_bank[B].u_bank.u_add.inf_sign_q add_valid
g_bank[B].u_bank.finish_drop g_bank[B].u_bank.finish_drop add_valid
g_bank[B].u_bank.finish_complete g_bank[B].u_bank.finish_complete add_valid
g_bank[B].u_bank.finish_entry[I] g_bank[B].u_bank.finish_entry[I] add_valid
g_bank[B].u_bank.finish_tag[I] g_bank[B].u_bank.finish_tag[I] add_valid
g_bank[B].u_bank.finish_count[I] g_bank[B].u_bank.finish_count[I] add_valid
g_bank[B].u_bank.finish_row[I] g_bank[B].u_bank.finish_row[I] add_valid
g_bank[B].u_bank.write_entry[I] g_bank[B].u_bank.write_entry[I] finish_valid
g_bank[B].u_bank.write_data[I] g_bank[B].u_bank.write_data[I] finish_valid
g_bank[B].u_bank.write_older_entry[I] g_bank[B].u_bank.write_older_entry[I] write_valid
g_bank[B].u_bank.write_older_data[I] g_bank[B].u_bank.write_older_data[I] write_valid
g_bank[B].u_bank.write_oldest_data[I] g_bank[B].u_bank.write_oldest_data[I] write_older_valid
u_fifo.g_side[E].header_q u_fifo.side_header[E] write_valid && write_pointer[5:0] == E
u_fifo.g_side[E].end_q u_fifo.side_end[E] write_valid && write_pointer[5:0] == E
u_fifo.g_side[E].lanes_q[I] u_fifo.side_lanes[3*E+I] write_valid && write_pointer[5:0] == E
