# Trial flip of revision field bit 16 on the routed base, 0x2200 to 0x2201
#
# A 'pin' line joins one pin to a net and cuts it from the net that it was
# on. The bit net leaves the tie-low for the tie-high beside it and the open
# net takes the tie-low, so both nets lose a pin and are routed anew. No
# cell is taken or moved.
pin u_ahb.u_revision16.g_tie.u_tie_high H u_ahb.u_revision16.bit_net
pin u_ahb.u_revision16.g_tie.u_tie_low L u_ahb.u_revision16.open_net
