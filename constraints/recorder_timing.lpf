# Recorder clock constraints

# Board clocks
FREQUENCY PORT "ref_clk" 25 MHZ;
FREQUENCY PORT "usb_clk" 60 MHZ;

# PHY receive clocks
FREQUENCY PORT "rgmii_rxc[0]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[1]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[2]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[3]" 125 MHZ;

# PLL sites
# nextpnr-ecp5 ignores these for a PLL on its own, so flow/pll_sites.py turns them into placements before packing.
# PLL A takes ref_clk on the dedicated input of the lower left PLL, and the bridge's PLL sits next to bank 4.
LOCATE COMP "clocks.pll_a" SITE "EHXPLL_LL";
LOCATE COMP "clocks.pll_b" SITE "EHXPLL_UL";
LOCATE COMP "clocks.pll_c" SITE "EHXPLL_UR";
LOCATE COMP "bridge.clock.regenerate.pll" SITE "EHXPLL_LR";
