# Release 1.3 lane (record run t6): the reset fan-out net7946 of wire7947 runs
# 113 um east from x = 73 um to the reset gates of banks 1 to 7. Spare buffers
# of clusters 36 and 37, at x = 137 and 152 um, take over banks 2 and 6 and
# banks 3 and 7, so that the trunk ends there.
spare spare_36_buf0
spare spare_37_buf1
net net7946_west
net net7946_east

disconnect spare_36_buf0 A
connect spare_36_buf0 A net7946
connect spare_36_buf0 Y net7946_west
disconnect spare_37_buf1 A
connect spare_37_buf1 A net7946
connect spare_37_buf1 Y net7946_east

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
