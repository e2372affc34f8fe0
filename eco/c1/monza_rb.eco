# In u_ingress, a configuration beat that is accepted clears flags_q at its edge, and the
# flags that flag_set raises at that edge stay set. Nets named here are those of the routed
# c0 top. Every flip-flop gives QN alone, so _00001_ to _00006_ are the inverses of
# flags_q[0] to flags_q[5].
#
#   gate NAME TYPE PIN=NET ..   a spare of TYPE, whose output drives the new net NAME
#   pin CELL/PIN NET was OLD    a c0 pin moved from OLD to NET
#
# low and high are the ties of the gate's own island. An AOI22 or OAI22 with its inputs
# paired or one pair tied high serves as a NOR2.
#
# Nets of c0 used here:
#   _06837_, _06838_   the inverses of state_q[0] and state_q[1], both high in IDLE
#   net9086            accept, after the hold buffer of c0's own repair
#   net8177            s_axis_ptr_tuser, after the hold buffers in front of user_q
#   net2304 .. net2309 flags_q[i] from the inverter at each QN, read by the hold terms

# config_taken = accept & (state_q == IDLE) & s_axis_ptr_tuser
gate busy nand2 A=_06837_ B=_06838_
gate user_beat_n nand2 A=net9086 B=net8177
gate config_taken nor2 A=busy B=user_beat_n

# The hold term of each flag is flags_q[i] & ~config_taken. Flags 0, 1, 2 and 5 take it
# as flags_q[i] in an AO32, and flag 3 on both inputs of an OA331 that read flags_q[3].
gate hold0 nor2 A=_00001_ B=config_taken
pin _18361_/B2 hold0 was net2304
gate hold1 aoi22 A1=_00002_ A2=_00002_ B1=config_taken B2=config_taken
pin _18374_/B1 hold1 was net2305
gate hold2 oai22 A1=_00003_ A2=config_taken B1=high B2=high
pin _18376_/B2 hold2 was net2306

# Flags 3, 4 and 5 stand up to 35 um from the NOR2 that gives config_taken, which drove
# them at 182 ps of transition at SS, so a spare buffer takes them.
gate config_taken_far buf A=config_taken
gate hold5 nor2 A=_00006_ B=config_taken_far
pin _18985_/B2 hold5 was net2309
gate hold3 nor2 A=_00004_ B=config_taken_far
pin _18980_/A1 hold3 was net2885
pin _18980_/B1 hold3 was net2885

# Flag 4 takes the inverse of flags_q[4] in an AND4 with the stray inputs, so its hold
# term is inverted once more.
gate hold4 nor2 A=_00005_ B=config_taken_far
gate hold4_n inv A=hold4
pin _18983_/B hold4_n was _00005_
