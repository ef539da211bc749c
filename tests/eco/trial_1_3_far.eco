# First trial on the release 1.3 lane (record run t6), which lost slack: spare
# buffers 37 and 39 drive banks 2 and 6 and banks 3 and 7 from the far end of
# net7946, so the trunk kept its length.
spare spare_37_buf0
spare spare_39_buf0
net net7946_west
net net7946_east

disconnect spare_37_buf0 A
connect spare_37_buf0 A net7946
connect spare_37_buf0 Y net7946_west
disconnect spare_39_buf0 A
connect spare_39_buf0 A net7946
connect spare_39_buf0 Y net7946_east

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
