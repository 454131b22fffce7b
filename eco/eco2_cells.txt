# eco2's patch netlist, written on the frozen nets of eco1's routed
# database and proved equal to eco2's synthesized netlist by
# flow/scripts/eco_diff.py --given: 102 gates and 48 registers.
# Frozen pins are named as in the netlist of the current base. When the
# base is synthesized again and its cells are renumbered, the names are
# carried over by flow/scripts/eco_rename.py (a pin of the new netlist
# whose net has the same values under random simulation); the gates and
# their connections stay as written. Where several nets carry a value,
# the one named is chosen by its setup slack and place on eco1's final
# database: the configuration block's address bit comes from a repair
# buffer beside the block, off the critical address path, and its inverse
# from the last buffer of that path, beside the block, rather than from
# the dispatch stage's inverter and the path's first inverter. The hold
# buffers sit where eco2's own final database missed hold at FF.

# LANE 0
# Tag through stage C and the result buffer, with buffers for hold at FF
cell g_lane[0].u_lane/eco2_hold1 BUFx2_ASAP7_75t_R A=frozen:g_lane[0].u_lane/_10626_@Y Y=net:eco2_hold1
cell g_lane[0].u_lane/eco2_hold2 BUFx2_ASAP7_75t_R A=net:eco2_hold1 Y=net:eco2_hold2
endpoint g_lane[0].u_lane/tag_c_n[0] net:eco2_hold2
endpoint g_lane[0].u_lane/tag_c_n[1] frozen:g_lane[0].u_lane/_10379_@Y
cell g_lane[0].u_lane/eco2_hold4 BUFx2_ASAP7_75t_R A=frozen:g_lane[0].u_lane/_11721_@Y Y=net:eco2_hold4
endpoint g_lane[0].u_lane/tag_c_n[2] net:eco2_hold4
cell g_lane[0].u_lane/eco2_c1 AOI22x1_ASAP7_75t_L A1=frozen:g_lane[0].u_lane/_15514_@Y A2=reg:g_lane[0].u_lane/tag_c_n[0] B1=frozen:g_lane[0].u_lane/_15510_@Y B2=reg:g_lane[0].u_lane/tail_tag_n[0] Y=net:eco2_n1
endpoint g_lane[0].u_lane/tail_tag_n[0] net:eco2_n1
cell g_lane[0].u_lane/eco2_c2 AOI22x1_ASAP7_75t_L A1=frozen:g_lane[0].u_lane/_15514_@Y A2=reg:g_lane[0].u_lane/tag_c_n[1] B1=frozen:g_lane[0].u_lane/_15510_@Y B2=reg:g_lane[0].u_lane/tail_tag_n[1] Y=net:eco2_n2
endpoint g_lane[0].u_lane/tail_tag_n[1] net:eco2_n2
cell g_lane[0].u_lane/eco2_c3 AOI22x1_ASAP7_75t_L A1=frozen:g_lane[0].u_lane/_15514_@Y A2=reg:g_lane[0].u_lane/tag_c_n[2] B1=frozen:g_lane[0].u_lane/_15510_@Y B2=reg:g_lane[0].u_lane/tail_tag_n[2] Y=net:eco2_n3
endpoint g_lane[0].u_lane/tail_tag_n[2] net:eco2_n3
cell g_lane[0].u_lane/eco2_c4 AOI22x1_ASAP7_75t_L A1=frozen:g_lane[0].u_lane/_15514_@Y A2=reg:g_lane[0].u_lane/tag_c_n[3] B1=frozen:g_lane[0].u_lane/_15510_@Y B2=reg:g_lane[0].u_lane/tail_tag_n[3] Y=net:eco2_n4
endpoint g_lane[0].u_lane/tail_tag_n[3] net:eco2_n4
cell g_lane[0].u_lane/eco2_c5 AO22x1_ASAP7_75t_L A1=reg:g_lane[0].u_lane/tag_c_n[0] A2=frozen:g_lane[0].u_lane/_15378_@Y B1=frozen:g_lane[0].u_lane/_15379_@Y B2=reg:g_lane[0].u_lane/head_tag_n[0] Y=net:eco2_n5
cell g_lane[0].u_lane/eco2_c6 AOI21x1_ASAP7_75t_L A1=reg:g_lane[0].u_lane/tail_tag_n[0] A2=frozen:g_lane[0].u_lane/_15375_@Y B=net:eco2_n5 Y=net:eco2_n6
endpoint g_lane[0].u_lane/head_tag_n[0] net:eco2_n6
cell g_lane[0].u_lane/eco2_c7 AO22x1_ASAP7_75t_L A1=reg:g_lane[0].u_lane/tag_c_n[1] A2=frozen:g_lane[0].u_lane/_15378_@Y B1=frozen:g_lane[0].u_lane/_15379_@Y B2=reg:g_lane[0].u_lane/head_tag_n[1] Y=net:eco2_n7
cell g_lane[0].u_lane/eco2_c8 AOI21x1_ASAP7_75t_L A1=reg:g_lane[0].u_lane/tail_tag_n[1] A2=frozen:g_lane[0].u_lane/_15375_@Y B=net:eco2_n7 Y=net:eco2_n8
endpoint g_lane[0].u_lane/head_tag_n[1] net:eco2_n8
cell g_lane[0].u_lane/eco2_c9 AO22x1_ASAP7_75t_L A1=reg:g_lane[0].u_lane/tag_c_n[2] A2=frozen:g_lane[0].u_lane/_15378_@Y B1=frozen:g_lane[0].u_lane/_15379_@Y B2=reg:g_lane[0].u_lane/head_tag_n[2] Y=net:eco2_n9
cell g_lane[0].u_lane/eco2_c10 AOI21x1_ASAP7_75t_L A1=reg:g_lane[0].u_lane/tail_tag_n[2] A2=frozen:g_lane[0].u_lane/_15375_@Y B=net:eco2_n9 Y=net:eco2_n10
endpoint g_lane[0].u_lane/head_tag_n[2] net:eco2_n10
cell g_lane[0].u_lane/eco2_c11 AO22x1_ASAP7_75t_L A1=reg:g_lane[0].u_lane/tag_c_n[3] A2=frozen:g_lane[0].u_lane/_15378_@Y B1=frozen:g_lane[0].u_lane/_15379_@Y B2=reg:g_lane[0].u_lane/head_tag_n[3] Y=net:eco2_n11
cell g_lane[0].u_lane/eco2_c12 AOI21x1_ASAP7_75t_L A1=reg:g_lane[0].u_lane/tail_tag_n[3] A2=frozen:g_lane[0].u_lane/_15375_@Y B=net:eco2_n11 Y=net:eco2_n12
endpoint g_lane[0].u_lane/head_tag_n[3] net:eco2_n12

# LANE 1
# Tag through stage C and the result buffer
endpoint g_lane[1].u_lane/tag_c_n[0] frozen:g_lane[1].u_lane/_10057_@Y
endpoint g_lane[1].u_lane/tag_c_n[1] frozen:g_lane[1].u_lane/_09772_@Y
endpoint g_lane[1].u_lane/tag_c_n[2] frozen:g_lane[1].u_lane/_11441_@Y
cell g_lane[1].u_lane/eco2_c13 AOI22x1_ASAP7_75t_L A1=frozen:g_lane[1].u_lane/_15501_@Y A2=reg:g_lane[1].u_lane/tag_c_n[0] B1=frozen:g_lane[1].u_lane/_15497_@Y B2=reg:g_lane[1].u_lane/tail_tag_n[0] Y=net:eco2_n13
endpoint g_lane[1].u_lane/tail_tag_n[0] net:eco2_n13
cell g_lane[1].u_lane/eco2_c14 AOI22x1_ASAP7_75t_L A1=frozen:g_lane[1].u_lane/_15501_@Y A2=reg:g_lane[1].u_lane/tag_c_n[1] B1=frozen:g_lane[1].u_lane/_15497_@Y B2=reg:g_lane[1].u_lane/tail_tag_n[1] Y=net:eco2_n14
endpoint g_lane[1].u_lane/tail_tag_n[1] net:eco2_n14
cell g_lane[1].u_lane/eco2_c15 AOI22x1_ASAP7_75t_L A1=frozen:g_lane[1].u_lane/_15501_@Y A2=reg:g_lane[1].u_lane/tag_c_n[2] B1=frozen:g_lane[1].u_lane/_15497_@Y B2=reg:g_lane[1].u_lane/tail_tag_n[2] Y=net:eco2_n15
endpoint g_lane[1].u_lane/tail_tag_n[2] net:eco2_n15
cell g_lane[1].u_lane/eco2_c16 AOI22x1_ASAP7_75t_L A1=frozen:g_lane[1].u_lane/_15501_@Y A2=reg:g_lane[1].u_lane/tag_c_n[3] B1=frozen:g_lane[1].u_lane/_15497_@Y B2=reg:g_lane[1].u_lane/tail_tag_n[3] Y=net:eco2_n16
endpoint g_lane[1].u_lane/tail_tag_n[3] net:eco2_n16
cell g_lane[1].u_lane/eco2_c17 AO22x1_ASAP7_75t_L A1=reg:g_lane[1].u_lane/tag_c_n[0] A2=frozen:g_lane[1].u_lane/_15365_@Y B1=frozen:g_lane[1].u_lane/_15366_@Y B2=reg:g_lane[1].u_lane/head_tag_n[0] Y=net:eco2_n17
cell g_lane[1].u_lane/eco2_c18 AOI21x1_ASAP7_75t_L A1=reg:g_lane[1].u_lane/tail_tag_n[0] A2=frozen:g_lane[1].u_lane/_15362_@Y B=net:eco2_n17 Y=net:eco2_n18
endpoint g_lane[1].u_lane/head_tag_n[0] net:eco2_n18
cell g_lane[1].u_lane/eco2_c19 AO22x1_ASAP7_75t_L A1=reg:g_lane[1].u_lane/tag_c_n[1] A2=frozen:g_lane[1].u_lane/_15365_@Y B1=frozen:g_lane[1].u_lane/_15366_@Y B2=reg:g_lane[1].u_lane/head_tag_n[1] Y=net:eco2_n19
cell g_lane[1].u_lane/eco2_c20 AOI21x1_ASAP7_75t_L A1=reg:g_lane[1].u_lane/tail_tag_n[1] A2=frozen:g_lane[1].u_lane/_15362_@Y B=net:eco2_n19 Y=net:eco2_n20
endpoint g_lane[1].u_lane/head_tag_n[1] net:eco2_n20
cell g_lane[1].u_lane/eco2_c21 AO22x1_ASAP7_75t_L A1=reg:g_lane[1].u_lane/tag_c_n[2] A2=frozen:g_lane[1].u_lane/_15365_@Y B1=frozen:g_lane[1].u_lane/_15366_@Y B2=reg:g_lane[1].u_lane/head_tag_n[2] Y=net:eco2_n21
cell g_lane[1].u_lane/eco2_c22 AOI21x1_ASAP7_75t_L A1=reg:g_lane[1].u_lane/tail_tag_n[2] A2=frozen:g_lane[1].u_lane/_15362_@Y B=net:eco2_n21 Y=net:eco2_n22
endpoint g_lane[1].u_lane/head_tag_n[2] net:eco2_n22
cell g_lane[1].u_lane/eco2_c23 AO22x1_ASAP7_75t_L A1=reg:g_lane[1].u_lane/tag_c_n[3] A2=frozen:g_lane[1].u_lane/_15365_@Y B1=frozen:g_lane[1].u_lane/_15366_@Y B2=reg:g_lane[1].u_lane/head_tag_n[3] Y=net:eco2_n23
cell g_lane[1].u_lane/eco2_c24 AOI21x1_ASAP7_75t_L A1=reg:g_lane[1].u_lane/tail_tag_n[3] A2=frozen:g_lane[1].u_lane/_15362_@Y B=net:eco2_n23 Y=net:eco2_n24
endpoint g_lane[1].u_lane/head_tag_n[3] net:eco2_n24

# LANE 2
# Tag through stage C and the result buffer, with a buffer for hold at FF
endpoint g_lane[2].u_lane/tag_c_n[0] frozen:g_lane[2].u_lane/_10068_@Y
cell g_lane[2].u_lane/eco2_hold3 BUFx2_ASAP7_75t_R A=frozen:g_lane[2].u_lane/_09783_@Y Y=net:eco2_hold3
endpoint g_lane[2].u_lane/tag_c_n[1] net:eco2_hold3
endpoint g_lane[2].u_lane/tag_c_n[2] frozen:g_lane[2].u_lane/_11452_@Y
cell g_lane[2].u_lane/eco2_c25 AOI22x1_ASAP7_75t_L A1=frozen:g_lane[2].u_lane/_15524_@Y A2=reg:g_lane[2].u_lane/tag_c_n[0] B1=frozen:g_lane[2].u_lane/_15520_@Y B2=reg:g_lane[2].u_lane/tail_tag_n[0] Y=net:eco2_n25
endpoint g_lane[2].u_lane/tail_tag_n[0] net:eco2_n25
cell g_lane[2].u_lane/eco2_c26 AOI22x1_ASAP7_75t_L A1=frozen:g_lane[2].u_lane/_15524_@Y A2=reg:g_lane[2].u_lane/tag_c_n[1] B1=frozen:g_lane[2].u_lane/_15520_@Y B2=reg:g_lane[2].u_lane/tail_tag_n[1] Y=net:eco2_n26
endpoint g_lane[2].u_lane/tail_tag_n[1] net:eco2_n26
cell g_lane[2].u_lane/eco2_c27 AOI22x1_ASAP7_75t_L A1=frozen:g_lane[2].u_lane/_15524_@Y A2=reg:g_lane[2].u_lane/tag_c_n[2] B1=frozen:g_lane[2].u_lane/_15520_@Y B2=reg:g_lane[2].u_lane/tail_tag_n[2] Y=net:eco2_n27
endpoint g_lane[2].u_lane/tail_tag_n[2] net:eco2_n27
cell g_lane[2].u_lane/eco2_c28 AOI22x1_ASAP7_75t_L A1=frozen:g_lane[2].u_lane/_15524_@Y A2=reg:g_lane[2].u_lane/tag_c_n[3] B1=frozen:g_lane[2].u_lane/_15520_@Y B2=reg:g_lane[2].u_lane/tail_tag_n[3] Y=net:eco2_n28
endpoint g_lane[2].u_lane/tail_tag_n[3] net:eco2_n28
cell g_lane[2].u_lane/eco2_c29 AO22x1_ASAP7_75t_L A1=reg:g_lane[2].u_lane/tag_c_n[0] A2=frozen:g_lane[2].u_lane/_15388_@Y B1=frozen:g_lane[2].u_lane/_15389_@Y B2=reg:g_lane[2].u_lane/head_tag_n[0] Y=net:eco2_n29
cell g_lane[2].u_lane/eco2_c30 AOI21x1_ASAP7_75t_L A1=reg:g_lane[2].u_lane/tail_tag_n[0] A2=frozen:g_lane[2].u_lane/_15385_@Y B=net:eco2_n29 Y=net:eco2_n30
endpoint g_lane[2].u_lane/head_tag_n[0] net:eco2_n30
cell g_lane[2].u_lane/eco2_c31 AO22x1_ASAP7_75t_L A1=reg:g_lane[2].u_lane/tag_c_n[1] A2=frozen:g_lane[2].u_lane/_15388_@Y B1=frozen:g_lane[2].u_lane/_15389_@Y B2=reg:g_lane[2].u_lane/head_tag_n[1] Y=net:eco2_n31
cell g_lane[2].u_lane/eco2_c32 AOI21x1_ASAP7_75t_L A1=reg:g_lane[2].u_lane/tail_tag_n[1] A2=frozen:g_lane[2].u_lane/_15385_@Y B=net:eco2_n31 Y=net:eco2_n32
endpoint g_lane[2].u_lane/head_tag_n[1] net:eco2_n32
cell g_lane[2].u_lane/eco2_c33 AO22x1_ASAP7_75t_L A1=reg:g_lane[2].u_lane/tag_c_n[2] A2=frozen:g_lane[2].u_lane/_15388_@Y B1=frozen:g_lane[2].u_lane/_15389_@Y B2=reg:g_lane[2].u_lane/head_tag_n[2] Y=net:eco2_n33
cell g_lane[2].u_lane/eco2_c34 AOI21x1_ASAP7_75t_L A1=reg:g_lane[2].u_lane/tail_tag_n[2] A2=frozen:g_lane[2].u_lane/_15385_@Y B=net:eco2_n33 Y=net:eco2_n34
endpoint g_lane[2].u_lane/head_tag_n[2] net:eco2_n34
cell g_lane[2].u_lane/eco2_c35 AO22x1_ASAP7_75t_L A1=reg:g_lane[2].u_lane/tag_c_n[3] A2=frozen:g_lane[2].u_lane/_15388_@Y B1=frozen:g_lane[2].u_lane/_15389_@Y B2=reg:g_lane[2].u_lane/head_tag_n[3] Y=net:eco2_n35
cell g_lane[2].u_lane/eco2_c36 AOI21x1_ASAP7_75t_L A1=reg:g_lane[2].u_lane/tail_tag_n[3] A2=frozen:g_lane[2].u_lane/_15385_@Y B=net:eco2_n35 Y=net:eco2_n36
endpoint g_lane[2].u_lane/head_tag_n[3] net:eco2_n36

# Tag type compare, low for 0x8100, 0x88A8 and 0x9100
cell g_lane[0].u_lane/eco2_c37 NOR2x1_ASAP7_75t_L A=frozen:g_lane[0].u_lane/_11086_@Y B=frozen:g_lane[0].u_lane/_11720_@Y Y=net:eco2_n37
cell g_lane[0].u_lane/eco2_c38 AND5x1_ASAP7_75t_L A=frozen:g_lane[0].u_lane/_10046_@Y B=frozen:g_lane[0].u_lane/_11087_@Y C=frozen:g_lane[0].u_lane/_10636_@Y D=frozen:g_lane[0].u_lane/_10047_@Y E=net:eco2_n37 Y=net:eco2_n38
cell g_lane[0].u_lane/eco2_c39 NOR3x1_ASAP7_75t_L A=frozen:g_lane[0].u_lane/_10046_@Y B=frozen:g_lane[0].u_lane/_11087_@Y C=frozen:g_lane[0].u_lane/_10636_@Y Y=net:eco2_n39
cell g_lane[0].u_lane/eco2_c40 AND5x1_ASAP7_75t_L A=frozen:g_lane[0].u_lane/_10902_@Y B=frozen:g_lane[0].u_lane/_11086_@Y C=frozen:g_lane[0].u_lane/_11720_@Y D=frozen:g_lane[0].u_lane/_10047_@Y E=net:eco2_n39 Y=net:eco2_n40
cell g_lane[0].u_lane/eco2_c41 OAI21x1_ASAP7_75t_L A1=net:eco2_n38 A2=net:eco2_n40 B=frozen:g_lane[0].u_lane/_10387_@Y Y=net:eco2_n41
cell g_lane[0].u_lane/eco2_c42 OR5x1_ASAP7_75t_L A=frozen:g_lane[0].u_lane/_11295_@Y B=frozen:g_lane[0].u_lane/_11702_@Y C=frozen:g_lane[0].u_lane/_12314_@Y D=frozen:g_lane[0].u_lane/_12428_@Y E=net:eco2_n41 Y=net:eco2_n42
cell g_lane[0].u_lane/eco2_c43 OR5x1_ASAP7_75t_L A=frozen:g_lane[0].u_lane/_09861_@Y B=frozen:g_lane[0].u_lane/_10900_@Y C=frozen:g_lane[0].u_lane/_10386_@Y D=frozen:g_lane[0].u_lane/_10634_@Y E=net:eco2_n42 Y=net:eco2_n43
endpoint g_lane[0].u_lane/tag_c_n[3] net:eco2_n43

# Tag type compare, low for 0x8100, 0x88A8 and 0x9100
cell g_lane[1].u_lane/eco2_c44 NOR2x1_ASAP7_75t_L A=frozen:g_lane[1].u_lane/_10574_@Y B=frozen:g_lane[1].u_lane/_11440_@Y Y=net:eco2_n44
cell g_lane[1].u_lane/eco2_c45 AND5x1_ASAP7_75t_L A=frozen:g_lane[1].u_lane/_10068_@Y B=frozen:g_lane[1].u_lane/_10575_@Y C=frozen:g_lane[1].u_lane/_11198_@Y D=frozen:g_lane[1].u_lane/_09788_@Y E=net:eco2_n44 Y=net:eco2_n45
cell g_lane[1].u_lane/eco2_c46 NOR2x1_ASAP7_75t_L A=frozen:g_lane[1].u_lane/_10068_@Y B=frozen:g_lane[1].u_lane/_10575_@Y Y=net:eco2_n46
cell g_lane[1].u_lane/eco2_c47 NOR2x1_ASAP7_75t_L A=frozen:g_lane[1].u_lane/_11198_@Y B=frozen:g_lane[1].u_lane/_11815_@Y Y=net:eco2_n47
cell g_lane[1].u_lane/eco2_c48 AND5x1_ASAP7_75t_L A=frozen:g_lane[1].u_lane/_10574_@Y B=frozen:g_lane[1].u_lane/_11440_@Y C=frozen:g_lane[1].u_lane/_09788_@Y D=net:eco2_n46 E=net:eco2_n47 Y=net:eco2_n48
cell g_lane[1].u_lane/eco2_c49 OAI21x1_ASAP7_75t_L A1=net:eco2_n45 A2=net:eco2_n48 B=frozen:g_lane[1].u_lane/_11199_@Y Y=net:eco2_n49
cell g_lane[1].u_lane/eco2_c50 OR5x1_ASAP7_75t_L A=frozen:g_lane[1].u_lane/_11003_@Y B=frozen:g_lane[1].u_lane/_11428_@Y C=frozen:g_lane[1].u_lane/_12043_@Y D=frozen:g_lane[1].u_lane/_12157_@Y E=net:eco2_n49 Y=net:eco2_n50
cell g_lane[1].u_lane/eco2_c51 OR5x1_ASAP7_75t_L A=frozen:g_lane[1].u_lane/_09782_@Y B=frozen:g_lane[1].u_lane/_10065_@Y C=frozen:g_lane[1].u_lane/_10331_@Y D=frozen:g_lane[1].u_lane/_10789_@Y E=net:eco2_n50 Y=net:eco2_n51
endpoint g_lane[1].u_lane/tag_c_n[3] net:eco2_n51

# Tag type compare, low for 0x8100, 0x88A8 and 0x9100
cell g_lane[2].u_lane/eco2_c52 NOR3x1_ASAP7_75t_L A=frozen:g_lane[2].u_lane/_10585_@Y B=frozen:g_lane[2].u_lane/_11451_@Y C=frozen:g_lane[2].u_lane/_11940_@Y Y=net:eco2_n52
cell g_lane[2].u_lane/eco2_c53 AND4x1_ASAP7_75t_L A=frozen:g_lane[2].u_lane/_10079_@Y B=frozen:g_lane[2].u_lane/_11209_@Y C=frozen:g_lane[2].u_lane/_10801_@Y D=net:eco2_n52 Y=net:eco2_n53
cell g_lane[2].u_lane/eco2_c54 NOR2x1_ASAP7_75t_L A=frozen:g_lane[2].u_lane/_10079_@Y B=frozen:g_lane[2].u_lane/_11209_@Y Y=net:eco2_n54
cell g_lane[2].u_lane/eco2_c55 AND5x1_ASAP7_75t_L A=frozen:g_lane[2].u_lane/_10343_@Y B=frozen:g_lane[2].u_lane/_10585_@Y C=frozen:g_lane[2].u_lane/_11451_@Y D=frozen:g_lane[2].u_lane/_11940_@Y E=net:eco2_n54 Y=net:eco2_n55
cell g_lane[2].u_lane/eco2_c56 AND2x2_ASAP7_75t_L A=frozen:g_lane[2].u_lane/_10801_@Y B=frozen:g_lane[2].u_lane/_11210_@Y Y=net:eco2_n56
cell g_lane[2].u_lane/eco2_c57 AOI22x1_ASAP7_75t_L A1=frozen:g_lane[2].u_lane/_11210_@Y A2=net:eco2_n53 B1=net:eco2_n56 B2=net:eco2_n55 Y=net:eco2_n57
cell g_lane[2].u_lane/eco2_c58 OR5x1_ASAP7_75t_L A=frozen:g_lane[2].u_lane/_11014_@Y B=frozen:g_lane[2].u_lane/_11439_@Y C=frozen:g_lane[2].u_lane/_11603_@Y D=frozen:g_lane[2].u_lane/_12168_@Y E=net:eco2_n57 Y=net:eco2_n58
cell g_lane[2].u_lane/eco2_c59 OR5x1_ASAP7_75t_L A=frozen:g_lane[2].u_lane/_09793_@Y B=frozen:g_lane[2].u_lane/_10076_@Y C=frozen:g_lane[2].u_lane/_10342_@Y D=frozen:g_lane[2].u_lane/_10800_@Y E=net:eco2_n58 Y=net:eco2_n59
endpoint g_lane[2].u_lane/tag_c_n[3] net:eco2_n59

# CLASSIFIER
# Tag of the granted lane
cell u_classifier/eco2_c60 AO222x2_ASAP7_75t_L A1=frozen:u_classifier/_1867_@Y A2=reg:g_lane[2].u_lane/head_tag_n[0] B1=reg:g_lane[0].u_lane/head_tag_n[0] B2=frozen:u_classifier/_1805_@Y C1=reg:g_lane[1].u_lane/head_tag_n[0] C2=frozen:u_classifier/_1870_@Y Y=net:eco2_n60
endpoint u_classifier/match_tag[0] net:eco2_n60
cell u_classifier/eco2_c61 AO222x2_ASAP7_75t_L A1=frozen:u_classifier/_1867_@Y A2=reg:g_lane[2].u_lane/head_tag_n[1] B1=reg:g_lane[0].u_lane/head_tag_n[1] B2=frozen:u_classifier/_1805_@Y C1=reg:g_lane[1].u_lane/head_tag_n[1] C2=frozen:u_classifier/_1870_@Y Y=net:eco2_n61
endpoint u_classifier/match_tag[1] net:eco2_n61
cell u_classifier/eco2_c62 AO222x2_ASAP7_75t_L A1=frozen:u_classifier/_1867_@Y A2=reg:g_lane[2].u_lane/head_tag_n[2] B1=reg:g_lane[0].u_lane/head_tag_n[2] B2=frozen:u_classifier/_1805_@Y C1=reg:g_lane[1].u_lane/head_tag_n[2] C2=frozen:u_classifier/_1870_@Y Y=net:eco2_n62
endpoint u_classifier/match_tag[2] net:eco2_n62
cell u_classifier/eco2_c63 AO222x2_ASAP7_75t_L A1=reg:g_lane[2].u_lane/head_tag_n[3] A2=frozen:u_classifier/_1867_@Y B1=reg:g_lane[0].u_lane/head_tag_n[3] B2=frozen:u_classifier/_1805_@Y C1=reg:g_lane[1].u_lane/head_tag_n[3] C2=frozen:u_classifier/_1870_@Y Y=net:eco2_n63
endpoint u_classifier/match_tag[3] net:eco2_n63

# Trust of the matched port
cell u_classifier/eco2_c64 AO221x1_ASAP7_75t_L A1=reg:u_config/trust_n[2] A2=frozen:u_classifier/_1810_@Y B1=frozen:u_classifier/match_port[1]$_DFFE_PP_@QN B2=reg:u_config/trust_n[0] C=frozen:u_classifier/_1808_@Y Y=net:eco2_n64
cell u_classifier/eco2_c65 AO221x1_ASAP7_75t_L A1=reg:u_config/trust_n[3] A2=frozen:u_classifier/_1810_@Y B1=frozen:u_classifier/match_port[1]$_DFFE_PP_@QN B2=reg:u_config/trust_n[1] C=frozen:u_classifier/match_port[0]$_DFFE_PP_@QN Y=net:eco2_n65
cell u_classifier/eco2_c66 AO221x1_ASAP7_75t_L A1=reg:u_config/trust_n[6] A2=frozen:u_classifier/_1810_@Y B1=frozen:u_classifier/match_port[1]$_DFFE_PP_@QN B2=reg:u_config/trust_n[4] C=frozen:u_classifier/_1808_@Y Y=net:eco2_n66
cell u_classifier/eco2_c67 AO221x1_ASAP7_75t_L A1=reg:u_config/trust_n[7] A2=frozen:u_classifier/_1810_@Y B1=frozen:u_classifier/match_port[1]$_DFFE_PP_@QN B2=reg:u_config/trust_n[5] C=frozen:u_classifier/match_port[0]$_DFFE_PP_@QN Y=net:eco2_n67
cell u_classifier/eco2_c68 AND3x1_ASAP7_75t_L A=frozen:u_classifier/match_port[2]$_DFFE_PP_@QN B=net:eco2_n64 C=net:eco2_n65 Y=net:eco2_n68
cell u_classifier/eco2_c69 AND3x1_ASAP7_75t_L A=frozen:u_classifier/_1800_@Y B=net:eco2_n66 C=net:eco2_n67 Y=net:eco2_n69
cell u_classifier/eco2_c70 NOR3x1_ASAP7_75t_L A=frozen:u_classifier/_1821_@Y B=frozen:u_classifier/_1835_@Y C=reg:u_classifier/match_tag[3] Y=net:eco2_n70

# PCP in place of the priority
cell u_classifier/eco2_c71 OA21x2_ASAP7_75t_L A1=net:eco2_n68 A2=net:eco2_n69 B=net:eco2_n70 Y=net:eco2_n71
cell u_classifier/eco2_c72 NAND2x1_ASAP7_75t_L A=net:eco2_n71 B=reg:u_classifier/match_tag[2] Y=net:eco2_n72
cell u_classifier/eco2_c73 OA21x2_ASAP7_75t_SL A1=net:eco2_n71 A2=old:u_classifier/_3459_@Y B=net:eco2_n72 Y=net:eco2_n73
drive u_classifier/_3459_@Y net:eco2_n73
cell u_classifier/eco2_c74 NAND2x1_ASAP7_75t_L A=net:eco2_n71 B=reg:u_classifier/match_tag[0] Y=net:eco2_n74
cell u_classifier/eco2_c75 OA21x2_ASAP7_75t_SL A1=net:eco2_n71 A2=old:u_classifier/_1999_@Y B=net:eco2_n74 Y=net:eco2_n75
drive u_classifier/_1999_@Y net:eco2_n75
cell u_classifier/eco2_c76 NAND2x1_ASAP7_75t_L A=net:eco2_n71 B=reg:u_classifier/match_tag[1] Y=net:eco2_n76
cell u_classifier/eco2_c77 OA21x2_ASAP7_75t_SL A1=net:eco2_n71 A2=old:u_classifier/_1964_@Y B=net:eco2_n76 Y=net:eco2_n77
drive u_classifier/_1964_@Y net:eco2_n77

# CONFIGURATION
# Trust bits, written with the port defaults
cell u_config/eco2_c78 AO32x1_ASAP7_75t_L A1=frozen:u_config/place5448@Y A2=frozen:u_config/_07607_@Y A3=frozen:u_config/_05558_@B B1=frozen:u_config/_07328_@Y B2=reg:u_config/trust_n[0] Y=net:eco2_n78
cell u_config/eco2_c79 NAND2x1_ASAP7_75t_L A=net:eco2_n78 B=frozen:u_config/_05448_@Y Y=net:eco2_n79
endpoint u_config/trust_n[0] net:eco2_n79
cell u_config/eco2_c80 AO32x1_ASAP7_75t_L A1=frozen:u_config/place5448@Y A2=frozen:u_config/_10429_@Y A3=frozen:u_config/_05558_@B B1=frozen:u_config/_07453_@Y B2=reg:u_config/trust_n[1] Y=net:eco2_n80
cell u_config/eco2_c81 NAND2x1_ASAP7_75t_L A=net:eco2_n80 B=frozen:u_config/_05448_@Y Y=net:eco2_n81
endpoint u_config/trust_n[1] net:eco2_n81
cell u_config/eco2_c82 AO32x1_ASAP7_75t_L A1=frozen:u_config/place5448@Y A2=frozen:u_config/_10432_@Y A3=frozen:u_config/_05558_@B B1=frozen:u_config/_07575_@Y B2=reg:u_config/trust_n[2] Y=net:eco2_n82
cell u_config/eco2_c83 NAND2x1_ASAP7_75t_L A=net:eco2_n82 B=frozen:u_config/_05448_@Y Y=net:eco2_n83
endpoint u_config/trust_n[2] net:eco2_n83
cell u_config/eco2_c84 AO32x1_ASAP7_75t_L A1=frozen:u_config/place5448@Y A2=frozen:u_config/_07595_@Y A3=frozen:u_config/_05558_@B B1=frozen:u_config/_07597_@Y B2=reg:u_config/trust_n[3] Y=net:eco2_n84
cell u_config/eco2_c85 NAND2x1_ASAP7_75t_L A=net:eco2_n84 B=frozen:u_config/_05448_@Y Y=net:eco2_n85
endpoint u_config/trust_n[3] net:eco2_n85
cell u_config/eco2_c86 AO32x1_ASAP7_75t_L A1=frozen:u_config/place6688@Y A2=frozen:u_config/_07607_@Y A3=frozen:u_config/_05558_@B B1=frozen:u_config/_07608_@Y B2=reg:u_config/trust_n[4] Y=net:eco2_n86
cell u_config/eco2_c87 NAND2x1_ASAP7_75t_L A=net:eco2_n86 B=frozen:u_config/_05448_@Y Y=net:eco2_n87
endpoint u_config/trust_n[4] net:eco2_n87
cell u_config/eco2_c88 AO32x1_ASAP7_75t_L A1=frozen:u_config/place6688@Y A2=frozen:u_config/_10429_@Y A3=frozen:u_config/_05558_@B B1=frozen:u_config/_07615_@Y B2=reg:u_config/trust_n[5] Y=net:eco2_n88
cell u_config/eco2_c89 NAND2x1_ASAP7_75t_L A=net:eco2_n88 B=frozen:u_config/_05448_@Y Y=net:eco2_n89
endpoint u_config/trust_n[5] net:eco2_n89
cell u_config/eco2_c90 AO32x1_ASAP7_75t_L A1=frozen:u_config/place6688@Y A2=frozen:u_config/_10432_@Y A3=frozen:u_config/_05558_@B B1=frozen:u_config/_10391_@Y B2=reg:u_config/trust_n[6] Y=net:eco2_n90
cell u_config/eco2_c91 NAND2x1_ASAP7_75t_L A=net:eco2_n90 B=frozen:u_config/_05448_@Y Y=net:eco2_n91
endpoint u_config/trust_n[6] net:eco2_n91
cell u_config/eco2_c92 AO32x1_ASAP7_75t_L A1=frozen:u_config/place6688@Y A2=frozen:u_config/_07595_@Y A3=frozen:u_config/_05558_@B B1=frozen:u_config/_10281_@Y B2=reg:u_config/trust_n[7] Y=net:eco2_n92
cell u_config/eco2_c93 NAND2x1_ASAP7_75t_L A=net:eco2_n92 B=frozen:u_config/_05448_@Y Y=net:eco2_n93
endpoint u_config/trust_n[7] net:eco2_n93

# Trust bit in bit 5 of a port-default read
cell u_config/eco2_c94 AO333x1_ASAP7_75t_L A1=frozen:u_config/place5448@Y A2=frozen:u_config/_07607_@Y A3=reg:u_config/trust_n[0] B1=frozen:u_config/place5448@Y B2=frozen:u_config/_10429_@Y B3=reg:u_config/trust_n[1] C1=frozen:u_config/place5448@Y C2=frozen:u_config/_10432_@Y C3=reg:u_config/trust_n[2] Y=net:eco2_n94
cell u_config/eco2_c95 AO333x1_ASAP7_75t_L A1=frozen:u_config/place5448@Y A2=frozen:u_config/_07595_@Y A3=reg:u_config/trust_n[3] B1=frozen:u_config/place6688@Y B2=frozen:u_config/_07607_@Y B3=reg:u_config/trust_n[4] C1=frozen:u_config/place6688@Y C2=frozen:u_config/_10429_@Y C3=reg:u_config/trust_n[5] Y=net:eco2_n95
cell u_config/eco2_c96 AO33x2_ASAP7_75t_L A1=frozen:u_config/place6688@Y A2=frozen:u_config/_10432_@Y A3=reg:u_config/trust_n[6] B1=frozen:u_config/place6688@Y B2=frozen:u_config/_07595_@Y B3=reg:u_config/trust_n[7] Y=net:eco2_n96
cell u_config/eco2_c97 OR3x1_ASAP7_75t_L A=net:eco2_n94 B=net:eco2_n95 C=net:eco2_n96 Y=net:eco2_n97
cell u_config/eco2_c98 AO31x2_ASAP7_75t_L A1=frozen:u_config/place5245@Y A2=frozen:u_config/_09561_@Y A3=net:eco2_n97 B=frozen:u_config/_09390_@Y Y=net:eco2_n98
endpoint u_config/config_read_data[5] net:eco2_n98
