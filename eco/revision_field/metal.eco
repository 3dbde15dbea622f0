# Revision field of STATUS on the top's ahb spare cells, release 2.1
#
# A 'cell' line names a spare that the change takes, its master and what it
# does. A 'pin' line joins one pin to a net and cuts it from the net that it
# was on; a net that the layout does not hold yet is created. A 'route' line
# gives one net its own range of routing layers. The nets named here and the
# nets that lose a pin are routed again, and no other net.
#
# Each changed read data bit is the old bit or the STATUS read select,
#   rdata[b] = old rdata[b] | (access_index >= 5) = !(!old rdata[b] & status_read_n)
# where status_read_n is _02768_, the AO21 output that the read terms of
# bits 0 to 4 already take through a buffer. _02768_ and the cut nets are
# wired on M1 to M4 alone.

# Bit 29: cut between the AO221 and the first port buffer
cell spare_ahb_inv_0 INVx2_ASAP7_75t_R inverts the old bit 29
pin spare_ahb_inv_0 A net387
pin spare_ahb_inv_0 Y revision_rdata29_old_n

cell spare_ahb_nand2_0 NAND2x1_ASAP7_75t_R gives old bit 29 or the STATUS read select
pin spare_ahb_nand2_0 A revision_rdata29_old_n
pin spare_ahb_nand2_0 B _02768_
pin spare_ahb_nand2_0 Y revision_rdata29
pin rebuffer2495 A revision_rdata29

# Bit 16: cut at the port, after the last port buffer. Every net of the bit's
# chain ahead of that buffer runs on M5, so the cut is at the port, and a
# spare buffer drives the port as the port buffer did.
pin load_slew3812 Y revision_rdata16_old
cell spare_ahb_inv_1 INVx2_ASAP7_75t_R inverts the old bit 16
pin spare_ahb_inv_1 A revision_rdata16_old
pin spare_ahb_inv_1 Y revision_rdata16_old_n

cell spare_ahb_nand2_1 NAND2x1_ASAP7_75t_R gives old bit 16 or the STATUS read select
pin spare_ahb_nand2_1 A revision_rdata16_old_n
pin spare_ahb_nand2_1 B _02768_
pin spare_ahb_nand2_1 Y revision_rdata16

cell spare_ahb_buf_0 BUFx2_ASAP7_75t_R drives the ahb_hrdata[16] port
pin spare_ahb_buf_0 A revision_rdata16
pin spare_ahb_buf_0 Y ahb_hrdata[16]
