# The descriptor credit counter of u_seq grows to six bits and resets to 32. Nets named
# here are those of the routed c0 slice. Every flip-flop gives QN alone, so a credit bit's
# own net holds its complement (_07687_ is the inverse of credits[4]).
#
#   gate NAME TYPE PIN=NET ..   a spare of TYPE, whose output drives the new net NAME
#   pin CELL/PIN NET was OLD    a c0 pin moved from OLD to NET
#   register GATE NAME          the c1 register that a spare flip-flop holds
#
# low and high are the ties of the gate's own island, and for a pin those of the island
# nearest its cell.
#
# A gate of type flop keeps its output net, the spare's QN, which stays on its scan chain.
# Nets of c0 used here:
#   _32847_   the complement of credits[4]'s c0 next state (AO222 _58360_)
#   net4360   the synchronous reset, high while rst_n is low
#   _11185_   credits[3:0] all zero
#   _32842_   low when credits[3:0] are all ones
#   _32825_   a decrement out of reset (chunk_accept and no credit returned)
#   _32826_   an increment out of reset (a credit returned and no chunk_accept)

# bit 4 now resets to 0, so its c0 next state is held low in reset
gate credits4_next nor2 A=_32847_ B=net4360
pin u_seq.credits[4]$_DFFE_PP_/D credits4_next was _32848_

# the low five bits all zero and all ones
gate low_zero_n nand2 A=_07687_ B=_11185_
gate low_zero inv A=low_zero_n
gate low_full nor2 A=_07687_ B=_32842_

# the borrow or carry out of the low five bits, inverted
gate carry_n aoi22 A1=_32825_ A2=low_zero B1=_32826_ B2=low_full

# bit 5 is set in reset and toggles on a carry. credits5 is the spare's QN, so the XOR of
# it with carry_n is the new bit.
gate credits5_toggled xor2 A=credits5 B=carry_n
gate credits5_next_n nor2 A=credits5_toggled B=net4360
gate credits5_next inv A=credits5_next_n
gate credits5 flop D=credits5_next
register credits5 u_seq.credits[5]$_DFFE_PP_

# The zero test in chunk_accept is the term A1 & A2 of the AO221 _37727_, which c0 gives
# the inverse of credits[4] and credits[3:0] all zero. It now takes the low five bits all
# zero and the inverse of bit 5.
pin _37727_/A1 low_zero was _07687_
pin _37727_/A2 credits5 was _11185_

# status_stray is no longer sticky. Its next state is NOR2 _60660_ of the reset and the AND5
# _60659_ of the inverted stray inputs and of its own inverse (net1981, from the output
# buffer), so that input is tied high.
pin _60659_/E high was net1981
