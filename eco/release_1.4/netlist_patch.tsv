# the difference between release 1.3's netlist and release 1.4's, drawn from the cone comparison
# stage3_valid takes an event only if it names a domain: its next state is the old one and the OR
# of stage2_named, which already holds the memory test's cancel in the old term
# gate	name	kind	pin=source ...
# sources: q:REGISTER (its output, or a buffered copy on the lower metals), old:INSTANCE/PIN (the
# net on that pin in release 1.3), gate:NAME, tie (the spare's own tie net)

# stage2_named in pairs of nearest registers
gate	none_0_1	nor2	A=q:u_realign.stage2_named[0]$_DFF_PP0_	B=q:u_realign.stage2_named[1]$_DFF_PP0_
gate	none_2_3	nor2	A=q:u_realign.stage2_named[2]$_DFF_PP0_	B=q:u_realign.stage2_named[3]$_DFF_PP0_
gate	none_4_7	nor2	A=q:u_realign.stage2_named[4]$_DFF_PP0_	B=q:u_realign.stage2_named[7]$_DFF_PP0_
gate	none_5_6	nor2	A=q:u_realign.stage2_named[5]$_DFF_PP0_	B=q:u_realign.stage2_named[6]$_DFF_PP0_
gate	any_0_3	nand2	A=gate:none_0_1	B=gate:none_2_3
gate	any_4_7	nand2	A=gate:none_4_7	B=gate:none_5_6
gate	none_named	nor2	A=gate:any_0_3	B=gate:any_4_7

# repeaters on the way from the centre to the west strip
gate	any_named	inv	A=gate:none_named
gate	none_named_west	inv	A=gate:any_named

# the new next state of stage3_valid, low when no domain is named
gate	valid_named	mux2	S=gate:none_named_west	A0=old:u_realign.stage3_valid$_DFF_PP0_/D	A1=tie
rewire	u_realign.stage3_valid$_DFF_PP0_/D	gate:valid_named

# IDCODE version 5: bit 28 moves from its tie-low cell to the tie-high cell of its pair
retie	u_tap.g_revision[0].u_revision	high
