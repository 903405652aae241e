# ============================================================================
# edits.txt : LC-1 connections on spare cells, version 0x0101 intake
# ============================================================================
# Derived from the resynthesised 0x0101 netlist (head[27] and second[27] of
# u_intake, the poison bit of the skid-buffer entries) against the base
# netlist, whose head and second entries carry the `last` bit in [21]. Flops
# store D, and QN is the complement. The poison bit takes the multiplexing of
# the `last` bit, on the same select nets. Nets: pin:CELL/PIN is the net on
# that pin before any edit, buffered:PORT the net after a port's input
# buffer, new:NAME a net that the ECO creates. A line with
# clock:PORT on both sides changes nothing and checks that the pin is clocked
# from that port through buffers and inverters, with no clock gate.
#
# cell               pin  from                        to                          reason

# Bit 63 enters at the west edge through a buffer and a delay cell, because
# the port has no input delay at FF and the new paths are two or three gates
# short of the hold time of the entry flops.
spare_c00_buf_0      A    tie                         port:s_tok_tdata[63]        poison input, buffered beside the port
spare_c00_buf_0      Y    open                        new:lc1_poison_port         buffered poison input
spare_c00_delay_0    A    tie                         new:lc1_poison_port         hold delay of the poison input
spare_c00_delay_0    Y    open                        new:lc1_poison_in           delayed poison input

# second.poison: loads s_tok_tdata[63] when the second entry takes the
# incoming token, as second.last does (u_intake/_1686_, _1687_)
spare_c01_nand2_0    A    tie                         new:lc1_poison_in           incoming poison
spare_c01_nand2_0    B    tie                         pin:u_intake/_1686_/B       select of the second entry's load
spare_c01_nand2_0    Y    open                        new:lc1_second_load_n       complement of the loaded poison
spare_c01_oai21_0    A1   tie                         pin:spare_c01_flop_3/QN     held second.poison, complemented
spare_c01_oai21_0    A2   tie                         pin:u_intake/_1686_/B       select of the second entry's load
spare_c01_oai21_0    B    tie                         new:lc1_second_load_n       loaded poison
spare_c01_oai21_0    Y    open                        new:lc1_second_poison_d     next second.poison
spare_c01_flop_3     D    tie                         new:lc1_second_poison_d     second.poison register, on the scan chain
spare_c01_flop_3     CLK  clock:clk                   clock:clk                   free-running clk, as the intake's entries

# head.poison: holds, takes second.poison or takes the incoming token, as
# head.last does (u_intake/_1676_, _1677_, _1678_)
spare_c01_nand2_1    A    tie                         pin:u_intake/_1676_/A       select of the incoming token
spare_c01_nand2_1    B    tie                         new:lc1_poison_in           incoming poison
spare_c01_nand2_1    Y    open                        new:lc1_head_load_n         complement of the incoming poison taken
spare_c01_inv_0      A    tie                         new:lc1_head_load_n         incoming poison taken
spare_c01_inv_0      Y    open                        new:lc1_head_load           incoming poison taken
spare_c01_oai21_1    A1   tie                         pin:spare_c01_flop_3/QN     second.poison, complemented
spare_c01_oai21_1    A2   tie                         pin:u_intake/_1677_/A2      select of the incoming token over second
spare_c01_oai21_1    B    tie                         pin:u_intake/_1677_/B       head is loaded
spare_c01_oai21_1    Y    open                        new:lc1_head_pick_n         second.poison picked, complemented
spare_c01_nor2_0     A    tie                         new:lc1_head_pick_n         second.poison picked
spare_c01_nor2_0     B    tie                         new:lc1_head_load           incoming poison taken
spare_c01_nor2_0     Y    open                        new:lc1_head_take           complement of the loaded poison
spare_c01_aoi21_0    A1   tie                         pin:spare_c01_flop_2/QN     held head.poison, complemented
spare_c01_aoi21_0    A2   tie                         pin:u_intake/_1678_/A2      head holds its token
spare_c01_aoi21_0    B    tie                         new:lc1_head_take           loaded poison
spare_c01_aoi21_0    Y    open                        new:lc1_head_poison_d       next head.poison
spare_c01_flop_2     D    tie                         new:lc1_head_poison_d       head.poison register, on the scan chain
spare_c01_flop_2     CLK  clock:clk                   clock:clk                   free-running clk, as the intake's entries

# A poisoned head ends the chunk: last | poison in every decision on the
# head's last bit, and not in the bit's own hold (u_intake/_1678_/A1)
spare_c02_nand2_0    A    tie                         pin:u_intake/_1678_/A1      head.last, complemented
spare_c02_nand2_0    B    tie                         pin:spare_c01_flop_2/QN     head.poison, complemented
spare_c02_nand2_0    Y    open                        new:lc1_head_end            head.last | head.poison
spare_c02_inv_0      A    tie                         new:lc1_head_end            head.last | head.poison
spare_c02_inv_0      Y    open                        new:lc1_head_end_n          its complement, for the decisions

# Placement buffered head.last, so the skip decision reads it from the flop
# and the other decisions from the buffer that also feeds the hold.
u_intake/_1062_      B    pin:u_intake/head\[21\]$_DFFE_PP_/QN  new:lc1_head_end_n  head_skip
u_intake/_1625_      A1   pin:u_intake/_1678_/A1      new:lc1_head_end_n          end_sent of five streams
u_intake/_1631_      A    pin:u_intake/_1678_/A1      new:lc1_head_end_n          send_last, and end_sent of stream 1
u_intake/_1712_      A1   pin:u_intake/_1678_/A1      new:lc1_head_end_n          open-chunk update, stream 0
u_intake/_1715_      A    pin:u_intake/_1678_/A1      new:lc1_head_end_n          open-chunk update, stream 1
u_intake/_1720_      A    pin:u_intake/_1678_/A1      new:lc1_head_end_n          open-chunk update, stream 2
u_intake/_1722_      A    pin:u_intake/_1678_/A1      new:lc1_head_end_n          open-chunk update, stream 3
u_intake/_1726_      A    pin:u_intake/_1678_/A1      new:lc1_head_end_n          open-chunk update, stream 4
u_intake/_1730_      A    pin:u_intake/_1678_/A1      new:lc1_head_end_n          open-chunk update, stream 5

# A poisoned head is dispatched as a no-literal token (send_data[20]). The
# dispatch gate takes the bit uninverted, so the NAND drives it directly.
spare_c02_nand2_1    A    tie                         pin:u_intake/_1060_/A       head.data[20], complemented
spare_c02_nand2_1    B    tie                         pin:spare_c01_flop_2/QN     head.poison, complemented
spare_c02_nand2_1    Y    open                        new:lc1_head_no_literal     no-literal | poison
u_intake/_1780_      A    pin:u_intake/_1060_/Y       new:lc1_head_no_literal     dispatched no-literal bit

# A poisoned head sets its stream's drop_event, as a dropped token does
spare_c02_inv_2      A    tie                         pin:u_intake/_1617_/B       head not kept
spare_c02_inv_2      Y    open                        new:lc1_head_keep           head kept
spare_c02_nand2_2    A    tie                         new:lc1_head_keep           head kept
spare_c02_nand2_2    B    tie                         pin:spare_c01_flop_2/QN     head.poison, complemented
spare_c02_nand2_2    Y    open                        new:lc1_head_drop           head not kept, or poisoned
u_intake/_1617_      B    pin:u_intake/_1617_/B       new:lc1_head_drop           drop_event of the head's stream

# CONFIG[31:16] reads 0x0101: bit 16 of the read value is set for address
# 0x05, decoded from the ring input byte as the read value is
# (u_ring_node/_4609_ loads packet_data[16] with it when the address arrives)
spare_c04_nor3_0     A    tie                         buffered:ring_in_data[6]    address bit 6
spare_c04_nor3_0     B    tie                         buffered:ring_in_data[5]    address bit 5
spare_c04_nor3_0     C    tie                         buffered:ring_in_data[4]    address bit 4
spare_c04_nor3_0     Y    open                        new:lc1_config_high         address bits 6 to 4 clear
spare_c04_nor2_0     A    tie                         buffered:ring_in_data[3]    address bit 3
spare_c04_nor2_0     B    tie                         buffered:ring_in_data[1]    address bit 1
spare_c04_nor2_0     Y    open                        new:lc1_config_middle       address bits 3 and 1 clear
spare_c04_nand3_0    A    tie                         new:lc1_config_high         address bits 6 to 4 clear
spare_c04_nand3_0    B    tie                         new:lc1_config_middle       address bits 3 and 1 clear
spare_c04_nand3_0    C    tie                         buffered:ring_in_data[2]    address bit 2
spare_c04_nand3_0    Y    open                        new:lc1_config_upper_n      address bits 6 to 1 are not 0000_10
spare_c04_inv_0      A    tie                         new:lc1_config_upper_n      address bits 6 to 1 are not 0000_10
spare_c04_inv_0      Y    open                        new:lc1_config_upper        address bits 6 to 1 are 0000_10
spare_c04_nand2_0    A    tie                         new:lc1_config_upper        address bits 6 to 1 are 0000_10
spare_c04_nand2_0    B    tie                         buffered:ring_in_data[0]    address bit 0
spare_c04_nand2_0    Y    open                        new:lc1_config_n            address is not CONFIG (0x05)
spare_c04_inv_1      A    tie                         pin:u_ring_node/_4609_/A2   read value bit 16 of version 0x0100
spare_c04_inv_1      Y    open                        new:lc1_read16_n            its complement
spare_c04_nand2_1    A    tie                         new:lc1_read16_n            read value bit 16 of version 0x0100
spare_c04_nand2_1    B    tie                         new:lc1_config_n            address is CONFIG
spare_c04_nand2_1    Y    open                        new:lc1_read16              read value bit 16 with CONFIG[16] set
u_ring_node/_4609_   A2   pin:u_ring_node/_4609_/A2   new:lc1_read16              packet_data[16] takes the read value
