# Rehearsal of a metal-only fix: restart held for two cycles (eco/rehearsal.patch)
# Written against the layout of release 1.4. The pins that name existing nets
# are looked up in that layout.

# Spares of island 05, the nearest to u_link's restart register
spare spare_05_dff_0
spare spare_05_inv_0
spare spare_05_nor2_0
spare spare_05_nand2_0

# Nets of the release layout, each named by one of its pins
net restart_next u_link.restart$_SDFF_PP1_/D
net reset        remap80709/B
net clock        u_link.restart$_SDFF_PP1_/CLK

# New nets
new restart_next_n
new hold_next
new restart_hold_n
new restart_fixed

# Invert the old next state, which is reset or cause
cut  spare_05_inv_0/A
join spare_05_inv_0/A restart_next
join spare_05_inv_0/Y restart_next_n

# Load restart_hold with cause, or with 0 in reset
cut  spare_05_nor2_0/A
cut  spare_05_nor2_0/B
join spare_05_nor2_0/A restart_next_n
join spare_05_nor2_0/B reset
join spare_05_nor2_0/Y hold_next
cut  spare_05_dff_0/D
cut  spare_05_dff_0/CLK
join spare_05_dff_0/D   hold_next
join spare_05_dff_0/CLK clock
join spare_05_dff_0/QN  restart_hold_n

# Load restart with the old next state or restart_hold
cut  spare_05_nand2_0/A
cut  spare_05_nand2_0/B
join spare_05_nand2_0/A restart_next_n
join spare_05_nand2_0/B restart_hold_n
join spare_05_nand2_0/Y restart_fixed
cut  u_link.restart$_SDFF_PP1_/D
join u_link.restart$_SDFF_PP1_/D restart_fixed
