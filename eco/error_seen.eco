# STATUS.ERROR_SEEN on the top's ahb spare cells, release 1.2
#
# A 'cell' line names a spare that the change takes, its master and what it
# does. A 'pin' line joins one pin to a net and cuts it from the net that it
# was on; a net that the layout does not hold yet is created. A 'route' line
# gives one net its own range of routing layers. The nets named here and the
# nets that lose a pin are routed again, and no other net.
#
# The logic, with q the register's value and qn its only output:
#   next     = hresetn & (phase == ERROR_LAST | q & !(status_write & hwdata[4]))
#   rdata[4] = old rdata[4] | (access_index >= 5) & q
#
# Existing nets that the change reads. Each is wired on M4 and below but
# net45, the one net that carries hwdata[4] near the cluster, whose M6 trunk
# passes over it. The response's second cycle and hresetn are taken off the
# critical paths of the hresp and hreadyout ports, which a branch to the
# cluster on the ports themselves slowed by 15 ps.
#   _02961_        phase == ERROR_LAST, ahead of the hresp gate
#   net1172        hresetn, a buffered copy away from the port paths
#   _06437_        status_write, the STATUS write in its data phase
#   net45          hwdata[4] after its input buffer
#   _02760_        access_index[1]
#   _02761_        access_index[0]
#   _02764_        access_index[2]
#   net3237        scan_en leaf of the ahb flops
#   net3453        u_ahb.phase[2] output, the last flop of chain 10

# ERROR_SEEN register, appended to chain 10
cell spare_ahb_flop_0 SDFHx1_ASAP7_75t_R holds ERROR_SEEN, read on its inverted output
pin spare_ahb_flop_0 D error_seen_next
pin spare_ahb_flop_0 SE net3237
pin spare_ahb_flop_0 SI net3453
pin spare_ahb_flop_0 QN error_seen_n

# Hold term: q and no clear
cell spare_ahb_aoi22_0 AOI22x1_ASAP7_75t_R gives q & !(status_write & hwdata[4])
pin spare_ahb_aoi22_0 A1 _06437_
pin spare_ahb_aoi22_0 A2 net45
pin spare_ahb_aoi22_0 B1 error_seen_n
pin spare_ahb_aoi22_0 B2 spare_ahb_high
pin spare_ahb_aoi22_0 Y error_seen_hold

# Next state: set by the ERROR response's second cycle, else hold, under hresetn
cell spare_ahb_ao22_0 AO22x1_ASAP7_75t_R gives hresetn & (phase == ERROR_LAST | hold)
pin spare_ahb_ao22_0 A1 _02961_
pin spare_ahb_ao22_0 A2 net1172
pin spare_ahb_ao22_0 B1 error_seen_hold
pin spare_ahb_ao22_0 B2 net1172
pin spare_ahb_ao22_0 Y error_seen_next

# Read term: q where STATUS is read, the select from the index bits
cell spare_ahb_oai22_0 OAI22x1_ASAP7_75t_R gives !(access_index >= 5)
pin spare_ahb_oai22_0 A1 _02760_
pin spare_ahb_oai22_0 A2 _02761_
pin spare_ahb_oai22_0 B1 _02764_
pin spare_ahb_oai22_0 B2 spare_ahb_low
pin spare_ahb_oai22_0 Y status_read_n

cell spare_ahb_nor2_0 NOR2x1_ASAP7_75t_R gives (access_index >= 5) & q
pin spare_ahb_nor2_0 A status_read_n
pin spare_ahb_nor2_0 B error_seen_n
pin spare_ahb_nor2_0 Y error_seen_read

# Read data bit 4: the old bit after its port buffer, or the read term
cell spare_ahb_nor2_1 NOR2x1_ASAP7_75t_R gives !(old rdata[4] | read term)
pin output392 Y status_rdata4_old
pin spare_ahb_nor2_1 A status_rdata4_old
pin spare_ahb_nor2_1 B error_seen_read
pin spare_ahb_nor2_1 Y status_rdata4_n

cell spare_ahb_inv_0 INVx2_ASAP7_75t_R drives the ahb_hrdata[4] port
pin spare_ahb_inv_0 A status_rdata4_n
pin spare_ahb_inv_0 Y ahb_hrdata[4]

# Chain 10's scan-out buffer takes the new last flop
pin _10319_ A error_seen_n

# Keep net45's wires on M5 to M7, which the layers below M5 would move
route net45 M2-M7
