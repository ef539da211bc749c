# Wrong edit for the fail test of check (c): the trial with spare inverters in
# place of its two buffers
spare spare_36_inv0
spare spare_37_inv1
net net7946_west
net net7946_east

disconnect spare_36_inv0 A
connect spare_36_inv0 A net7946
connect spare_36_inv0 Y net7946_west
disconnect spare_37_inv1 A
connect spare_37_inv1 A net7946
connect spare_37_inv1 Y net7946_east

disconnect g_bank\[2\].u_bank/_2057_ A
connect g_bank\[2\].u_bank/_2057_ A net7946_west
disconnect g_bank\[2\].u_bank/_2041_ C
connect g_bank\[2\].u_bank/_2041_ C net7946_west
disconnect g_bank\[2\].u_bank/_2034_ A
connect g_bank\[2\].u_bank/_2034_ A net7946_west
disconnect g_bank\[6\].u_bank/_2057_ A
connect g_bank\[6\].u_bank/_2057_ A net7946_west
disconnect g_bank\[6\].u_bank/_2041_ C
connect g_bank\[6\].u_bank/_2041_ C net7946_west
disconnect g_bank\[6\].u_bank/_2034_ A
connect g_bank\[6\].u_bank/_2034_ A net7946_west

disconnect g_bank\[3\].u_bank/_2057_ A
connect g_bank\[3\].u_bank/_2057_ A net7946_east
disconnect g_bank\[3\].u_bank/_2041_ B
connect g_bank\[3\].u_bank/_2041_ B net7946_east
disconnect g_bank\[3\].u_bank/_2034_ A
connect g_bank\[3\].u_bank/_2034_ A net7946_east
disconnect g_bank\[7\].u_bank/_2057_ A
connect g_bank\[7\].u_bank/_2057_ A net7946_east
disconnect g_bank\[7\].u_bank/_2041_ B
connect g_bank\[7\].u_bank/_2041_ B net7946_east
disconnect g_bank\[7\].u_bank/_2034_ A
connect g_bank\[7\].u_bank/_2034_ A net7946_east
