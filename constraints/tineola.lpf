# Tineola pin and clock constraints, LFE5U-85F CABGA554

# bank supplies
# nextpnr takes VCCIO from the I/O types and skips these lines, and the
# constraint audit checks them against the bank plan.
BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 1.5 V;
BANK 6 VCCIO 1.5 V;
BANK 7 VCCIO 2.5 V;

# reference clock, PLL input
LOCATE COMP "ref_clk" SITE "A2";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "ref_clk" 25 MHz;

# generated clocks
FREQUENCY NET "core_clk" 130 MHz;
FREQUENCY NET "out_clk" 140 MHz;

# Constrain every link at 125 MBd plus 200 ppm, the fastest rate that the
# front end may send.

# subcarrier 0, left side
LOCATE COMP "link_clk_p[0]" SITE "N6";
IOBUF PORT "link_clk_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_clk_p[0]" 250.05 MHz;
FREQUENCY NET "link_clk[0]" 125.025 MHz;
LOCATE COMP "link_data_p[0]" SITE "J6";
IOBUF PORT "link_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[1]" SITE "H4";
IOBUF PORT "link_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[2]" SITE "K5";
IOBUF PORT "link_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[3]" SITE "M6";
IOBUF PORT "link_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;

# subcarrier 1, left side
LOCATE COMP "link_clk_p[1]" SITE "K4";
IOBUF PORT "link_clk_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_clk_p[1]" 250.05 MHz;
FREQUENCY NET "link_clk[1]" 125.025 MHz;
LOCATE COMP "link_data_p[4]" SITE "F5";
IOBUF PORT "link_data_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[5]" SITE "E4";
IOBUF PORT "link_data_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[6]" SITE "F2";
IOBUF PORT "link_data_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[7]" SITE "E3";
IOBUF PORT "link_data_p[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# subcarrier 2, right side
LOCATE COMP "link_clk_p[2]" SITE "N21";
IOBUF PORT "link_clk_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_clk_p[2]" 250.05 MHz;
FREQUENCY NET "link_clk[2]" 125.025 MHz;
LOCATE COMP "link_data_p[8]" SITE "J21";
IOBUF PORT "link_data_p[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[9]" SITE "H23";
IOBUF PORT "link_data_p[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[10]" SITE "K22";
IOBUF PORT "link_data_p[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[11]" SITE "M21";
IOBUF PORT "link_data_p[11]" IO_TYPE=LVDS DIFFRESISTOR=100;

# subcarrier 3, right side
LOCATE COMP "link_clk_p[3]" SITE "K23";
IOBUF PORT "link_clk_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_clk_p[3]" 250.05 MHz;
FREQUENCY NET "link_clk[3]" 125.025 MHz;
LOCATE COMP "link_data_p[12]" SITE "F22";
IOBUF PORT "link_data_p[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[13]" SITE "E23";
IOBUF PORT "link_data_p[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[14]" SITE "F25";
IOBUF PORT "link_data_p[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[15]" SITE "E24";
IOBUF PORT "link_data_p[15]" IO_TYPE=LVDS DIFFRESISTOR=100;

# output bus, lower data half and control, bank 6
LOCATE COMP "out_clk_p" SITE "P4";
IOBUF PORT "out_clk_p" IO_TYPE=SSTL15D_I;
LOCATE COMP "out_data[0]" SITE "J1";
IOBUF PORT "out_data[0]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[1]" SITE "L3";
IOBUF PORT "out_data[1]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[2]" SITE "L2";
IOBUF PORT "out_data[2]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[3]" SITE "M1";
IOBUF PORT "out_data[3]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[4]" SITE "K1";
IOBUF PORT "out_data[4]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[5]" SITE "L1";
IOBUF PORT "out_data[5]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[6]" SITE "N1";
IOBUF PORT "out_data[6]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[7]" SITE "N3";
IOBUF PORT "out_data[7]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[8]" SITE "M3";
IOBUF PORT "out_data[8]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[9]" SITE "P6";
IOBUF PORT "out_data[9]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[10]" SITE "N4";
IOBUF PORT "out_data[10]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[11]" SITE "R4";
IOBUF PORT "out_data[11]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[12]" SITE "T5";
IOBUF PORT "out_data[12]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[13]" SITE "R6";
IOBUF PORT "out_data[13]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[14]" SITE "T4";
IOBUF PORT "out_data[14]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[15]" SITE "V4";
IOBUF PORT "out_data[15]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[16]" SITE "U5";
IOBUF PORT "out_data[16]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[17]" SITE "U6";
IOBUF PORT "out_data[17]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[18]" SITE "U4";
IOBUF PORT "out_data[18]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[19]" SITE "W4";
IOBUF PORT "out_data[19]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[20]" SITE "V6";
IOBUF PORT "out_data[20]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[21]" SITE "W5";
IOBUF PORT "out_data[21]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[22]" SITE "W6";
IOBUF PORT "out_data[22]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[23]" SITE "T3";
IOBUF PORT "out_data[23]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[24]" SITE "U3";
IOBUF PORT "out_data[24]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[25]" SITE "R3";
IOBUF PORT "out_data[25]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[26]" SITE "P3";
IOBUF PORT "out_data[26]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[27]" SITE "P2";
IOBUF PORT "out_data[27]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[28]" SITE "P1";
IOBUF PORT "out_data[28]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[29]" SITE "T2";
IOBUF PORT "out_data[29]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[30]" SITE "R1";
IOBUF PORT "out_data[30]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[31]" SITE "V1";
IOBUF PORT "out_data[31]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_valid" SITE "U2";
IOBUF PORT "out_valid" IO_TYPE=SSTL15_I;
LOCATE COMP "out_sc[0]" SITE "U1";
IOBUF PORT "out_sc[0]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_sc[1]" SITE "T1";
IOBUF PORT "out_sc[1]" IO_TYPE=SSTL15_I;

# output bus, upper data half and control, bank 3
LOCATE COMP "out_data[32]" SITE "J26";
IOBUF PORT "out_data[32]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[33]" SITE "L24";
IOBUF PORT "out_data[33]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[34]" SITE "L25";
IOBUF PORT "out_data[34]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[35]" SITE "M26";
IOBUF PORT "out_data[35]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[36]" SITE "K26";
IOBUF PORT "out_data[36]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[37]" SITE "L26";
IOBUF PORT "out_data[37]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[38]" SITE "N26";
IOBUF PORT "out_data[38]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[39]" SITE "N24";
IOBUF PORT "out_data[39]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[40]" SITE "M24";
IOBUF PORT "out_data[40]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[41]" SITE "P23";
IOBUF PORT "out_data[41]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[42]" SITE "P22";
IOBUF PORT "out_data[42]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[43]" SITE "P21";
IOBUF PORT "out_data[43]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[44]" SITE "N23";
IOBUF PORT "out_data[44]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[45]" SITE "R23";
IOBUF PORT "out_data[45]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[46]" SITE "T22";
IOBUF PORT "out_data[46]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[47]" SITE "R21";
IOBUF PORT "out_data[47]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[48]" SITE "T23";
IOBUF PORT "out_data[48]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[49]" SITE "V23";
IOBUF PORT "out_data[49]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[50]" SITE "U22";
IOBUF PORT "out_data[50]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[51]" SITE "U21";
IOBUF PORT "out_data[51]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[52]" SITE "U23";
IOBUF PORT "out_data[52]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[53]" SITE "W23";
IOBUF PORT "out_data[53]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[54]" SITE "V21";
IOBUF PORT "out_data[54]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[55]" SITE "W22";
IOBUF PORT "out_data[55]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[56]" SITE "W21";
IOBUF PORT "out_data[56]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[57]" SITE "T24";
IOBUF PORT "out_data[57]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[58]" SITE "U24";
IOBUF PORT "out_data[58]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[59]" SITE "R24";
IOBUF PORT "out_data[59]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[60]" SITE "P24";
IOBUF PORT "out_data[60]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[61]" SITE "P25";
IOBUF PORT "out_data[61]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[62]" SITE "P26";
IOBUF PORT "out_data[62]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_data[63]" SITE "T25";
IOBUF PORT "out_data[63]" IO_TYPE=SSTL15_I;
LOCATE COMP "out_sof" SITE "R26";
IOBUF PORT "out_sof" IO_TYPE=SSTL15_I;
LOCATE COMP "out_eof" SITE "V26";
IOBUF PORT "out_eof" IO_TYPE=SSTL15_I;
LOCATE COMP "out_err" SITE "U25";
IOBUF PORT "out_err" IO_TYPE=SSTL15_I;

# reset, host and tick
LOCATE COMP "rst_n" SITE "B4";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "spi_sclk" SITE "B13";
IOBUF PORT "spi_sclk" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_cs_n" SITE "B14";
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "spi_mosi" SITE "A14";
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_miso" SITE "A15";
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33;
LOCATE COMP "tick_in" SITE "D16";
IOBUF PORT "tick_in" IO_TYPE=LVCMOS33;
LOCATE COMP "irq_n" SITE "E16";
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33;
