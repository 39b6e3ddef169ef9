# CRYSTAL, CRYSTAL PLL
LOCATE COMP "clk_25m" SITE "C2";
IOBUF PORT "clk_25m" IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "clk_25m" 25 MHZ;
FREQUENCY NET "clk_tx" 125 MHZ;
FREQUENCY NET "clk_txc" 125 MHZ;
FREQUENCY NET "clk_ctrl" 50 MHZ;
FREQUENCY NET "clk_xtal_125" 125 MHZ;

# REFERENCE, REFERENCE PLL, SAMPLE CLOCK
LOCATE COMP "ref_10m" SITE "W2";
IOBUF PORT "ref_10m" IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "ref_10m" 10 MHZ;
FREQUENCY NET "clk_ref_pll" 125 MHZ;
FREQUENCY NET "clk_sample" 125 MHZ;

# DAC LANE 0 (clk_sample)
LOCATE COMP "dac_data[0]" SITE "B13";
IOBUF PORT "dac_data[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[1]" SITE "B14";
IOBUF PORT "dac_data[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[2]" SITE "A14";
IOBUF PORT "dac_data[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[3]" SITE "A15";
IOBUF PORT "dac_data[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[4]" SITE "D16";
IOBUF PORT "dac_data[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[5]" SITE "E16";
IOBUF PORT "dac_data[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[6]" SITE "B16";
IOBUF PORT "dac_data[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_clk[0]" SITE "C16";
IOBUF PORT "dac_clk[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[7]" SITE "A16";
IOBUF PORT "dac_data[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[8]" SITE "A17";
IOBUF PORT "dac_data[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[9]" SITE "B17";
IOBUF PORT "dac_data[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[10]" SITE "C17";
IOBUF PORT "dac_data[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[11]" SITE "D17";
IOBUF PORT "dac_data[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[12]" SITE "E17";
IOBUF PORT "dac_data[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[13]" SITE "C18";
IOBUF PORT "dac_data[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# DAC LANE 1 (clk_sample)
LOCATE COMP "dac_data[14]" SITE "D18";
IOBUF PORT "dac_data[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[15]" SITE "E19";
IOBUF PORT "dac_data[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[16]" SITE "D19";
IOBUF PORT "dac_data[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[17]" SITE "C19";
IOBUF PORT "dac_data[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[18]" SITE "B19";
IOBUF PORT "dac_data[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[19]" SITE "A18";
IOBUF PORT "dac_data[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[20]" SITE "A19";
IOBUF PORT "dac_data[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_clk[1]" SITE "A21";
IOBUF PORT "dac_clk[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[21]" SITE "A22";
IOBUF PORT "dac_data[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[22]" SITE "B21";
IOBUF PORT "dac_data[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[23]" SITE "C21";
IOBUF PORT "dac_data[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[24]" SITE "D21";
IOBUF PORT "dac_data[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[25]" SITE "E21";
IOBUF PORT "dac_data[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[26]" SITE "C22";
IOBUF PORT "dac_data[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[27]" SITE "D22";
IOBUF PORT "dac_data[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# DAC LANE 2 (clk_sample)
LOCATE COMP "dac_data[28]" SITE "C23";
IOBUF PORT "dac_data[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[29]" SITE "C24";
IOBUF PORT "dac_data[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[30]" SITE "D23";
IOBUF PORT "dac_data[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[31]" SITE "D24";
IOBUF PORT "dac_data[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[32]" SITE "B26";
IOBUF PORT "dac_data[32]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[33]" SITE "B24";
IOBUF PORT "dac_data[33]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[34]" SITE "D25";
IOBUF PORT "dac_data[34]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_clk[2]" SITE "E26";
IOBUF PORT "dac_clk[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[35]" SITE "E24";
IOBUF PORT "dac_data[35]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[36]" SITE "D26";
IOBUF PORT "dac_data[36]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[37]" SITE "F25";
IOBUF PORT "dac_data[37]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[38]" SITE "F26";
IOBUF PORT "dac_data[38]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[39]" SITE "E23";
IOBUF PORT "dac_data[39]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[40]" SITE "F24";
IOBUF PORT "dac_data[40]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[41]" SITE "F22";
IOBUF PORT "dac_data[41]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# DAC LANE 3 (clk_sample)
LOCATE COMP "dac_data[42]" SITE "F23";
IOBUF PORT "dac_data[42]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[43]" SITE "H22";
IOBUF PORT "dac_data[43]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[44]" SITE "H21";
IOBUF PORT "dac_data[44]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[45]" SITE "J21";
IOBUF PORT "dac_data[45]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[46]" SITE "K21";
IOBUF PORT "dac_data[46]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[47]" SITE "H23";
IOBUF PORT "dac_data[47]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[48]" SITE "L22";
IOBUF PORT "dac_data[48]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_clk[3]" SITE "K22";
IOBUF PORT "dac_clk[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[49]" SITE "J23";
IOBUF PORT "dac_data[49]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[50]" SITE "M21";
IOBUF PORT "dac_data[50]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[51]" SITE "M23";
IOBUF PORT "dac_data[51]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[52]" SITE "K23";
IOBUF PORT "dac_data[52]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[53]" SITE "L23";
IOBUF PORT "dac_data[53]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[54]" SITE "N21";
IOBUF PORT "dac_data[54]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[55]" SITE "N22";
IOBUF PORT "dac_data[55]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# DAC LANE 4 (clk_sample)
LOCATE COMP "dac_data[56]" SITE "H24";
IOBUF PORT "dac_data[56]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[57]" SITE "J24";
IOBUF PORT "dac_data[57]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[58]" SITE "H25";
IOBUF PORT "dac_data[58]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[59]" SITE "H26";
IOBUF PORT "dac_data[59]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[60]" SITE "K25";
IOBUF PORT "dac_data[60]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[61]" SITE "J26";
IOBUF PORT "dac_data[61]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[62]" SITE "K24";
IOBUF PORT "dac_data[62]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_clk[4]" SITE "L24";
IOBUF PORT "dac_clk[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[63]" SITE "L25";
IOBUF PORT "dac_data[63]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[64]" SITE "M26";
IOBUF PORT "dac_data[64]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[65]" SITE "K26";
IOBUF PORT "dac_data[65]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[66]" SITE "L26";
IOBUF PORT "dac_data[66]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[67]" SITE "N26";
IOBUF PORT "dac_data[67]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[68]" SITE "N25";
IOBUF PORT "dac_data[68]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[69]" SITE "N24";
IOBUF PORT "dac_data[69]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# DAC LANE 5 (clk_sample)
LOCATE COMP "dac_data[70]" SITE "M24";
IOBUF PORT "dac_data[70]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[71]" SITE "P23";
IOBUF PORT "dac_data[71]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[72]" SITE "P22";
IOBUF PORT "dac_data[72]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[73]" SITE "P21";
IOBUF PORT "dac_data[73]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[74]" SITE "N23";
IOBUF PORT "dac_data[74]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[75]" SITE "R23";
IOBUF PORT "dac_data[75]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[76]" SITE "T22";
IOBUF PORT "dac_data[76]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_clk[5]" SITE "R21";
IOBUF PORT "dac_clk[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[77]" SITE "T23";
IOBUF PORT "dac_data[77]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[78]" SITE "V23";
IOBUF PORT "dac_data[78]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[79]" SITE "U22";
IOBUF PORT "dac_data[79]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[80]" SITE "U21";
IOBUF PORT "dac_data[80]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[81]" SITE "U23";
IOBUF PORT "dac_data[81]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[82]" SITE "W23";
IOBUF PORT "dac_data[82]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[83]" SITE "V21";
IOBUF PORT "dac_data[83]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# DAC LANE 6 (clk_sample)
LOCATE COMP "dac_data[84]" SITE "W22";
IOBUF PORT "dac_data[84]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[85]" SITE "W21";
IOBUF PORT "dac_data[85]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[86]" SITE "T24";
IOBUF PORT "dac_data[86]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[87]" SITE "U24";
IOBUF PORT "dac_data[87]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[88]" SITE "R24";
IOBUF PORT "dac_data[88]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[89]" SITE "P24";
IOBUF PORT "dac_data[89]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[90]" SITE "P25";
IOBUF PORT "dac_data[90]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_clk[6]" SITE "P26";
IOBUF PORT "dac_clk[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[91]" SITE "T25";
IOBUF PORT "dac_data[91]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[92]" SITE "R26";
IOBUF PORT "dac_data[92]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[93]" SITE "V26";
IOBUF PORT "dac_data[93]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[94]" SITE "U25";
IOBUF PORT "dac_data[94]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[95]" SITE "U26";
IOBUF PORT "dac_data[95]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[96]" SITE "T26";
IOBUF PORT "dac_data[96]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[97]" SITE "V24";
IOBUF PORT "dac_data[97]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# DAC LANE 7 (clk_sample)
LOCATE COMP "dac_data[98]" SITE "W26";
IOBUF PORT "dac_data[98]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[99]" SITE "W25";
IOBUF PORT "dac_data[99]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[100]" SITE "W24";
IOBUF PORT "dac_data[100]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[101]" SITE "AB26";
IOBUF PORT "dac_data[101]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[102]" SITE "AA26";
IOBUF PORT "dac_data[102]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[103]" SITE "AD26";
IOBUF PORT "dac_data[103]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[104]" SITE "AC26";
IOBUF PORT "dac_data[104]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[105]" SITE "AF25";
IOBUF PORT "dac_data[105]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_clk[7]" SITE "AE26";
IOBUF PORT "dac_clk[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[106]" SITE "AE25";
IOBUF PORT "dac_data[106]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[107]" SITE "AD25";
IOBUF PORT "dac_data[107]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[108]" SITE "AB25";
IOBUF PORT "dac_data[108]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[109]" SITE "AA25";
IOBUF PORT "dac_data[109]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[110]" SITE "AB24";
IOBUF PORT "dac_data[110]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "dac_data[111]" SITE "AA24";
IOBUF PORT "dac_data[111]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# ADC (clk_sample)
LOCATE COMP "adc_a_data[0]" SITE "A2";
IOBUF PORT "adc_a_data[0]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "adc_a_data[1]" SITE "A3";
IOBUF PORT "adc_a_data[1]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "adc_a_data[2]" SITE "B4";
IOBUF PORT "adc_a_data[2]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "adc_a_data[3]" SITE "A4";
IOBUF PORT "adc_a_data[3]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "adc_a_data[4]" SITE "D5";
IOBUF PORT "adc_a_data[4]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "adc_a_data[5]" SITE "C5";
IOBUF PORT "adc_a_data[5]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "adc_a_data[6]" SITE "E6";
IOBUF PORT "adc_a_data[6]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "adc_a_data[7]" SITE "D6";
IOBUF PORT "adc_a_data[7]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "adc_a_data[8]" SITE "C6";
IOBUF PORT "adc_a_data[8]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "adc_a_data[9]" SITE "B6";
IOBUF PORT "adc_a_data[9]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "adc_a_data[10]" SITE "A5";
IOBUF PORT "adc_a_data[10]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "adc_a_data[11]" SITE "A6";
IOBUF PORT "adc_a_data[11]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "adc_a_data[12]" SITE "A8";
IOBUF PORT "adc_a_data[12]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "adc_a_data[13]" SITE "A9";
IOBUF PORT "adc_a_data[13]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "adc_or[0]" SITE "B8";
IOBUF PORT "adc_or[0]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "adc_enc[0]" SITE "C8";
IOBUF PORT "adc_enc[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "adc_enc[1]" SITE "E8";
IOBUF PORT "adc_enc[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "adc_or[1]" SITE "D8";
IOBUF PORT "adc_or[1]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "adc_b_data[0]" SITE "D9";
IOBUF PORT "adc_b_data[0]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "adc_b_data[1]" SITE "C9";
IOBUF PORT "adc_b_data[1]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "adc_b_data[2]" SITE "E10";
IOBUF PORT "adc_b_data[2]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "adc_b_data[3]" SITE "D10";
IOBUF PORT "adc_b_data[3]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "adc_b_data[4]" SITE "C10";
IOBUF PORT "adc_b_data[4]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "adc_b_data[5]" SITE "B10";
IOBUF PORT "adc_b_data[5]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "adc_b_data[6]" SITE "A10";
IOBUF PORT "adc_b_data[6]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "adc_b_data[7]" SITE "A11";
IOBUF PORT "adc_b_data[7]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "adc_b_data[8]" SITE "C11";
IOBUF PORT "adc_b_data[8]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "adc_b_data[9]" SITE "B11";
IOBUF PORT "adc_b_data[9]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "adc_b_data[10]" SITE "E11";
IOBUF PORT "adc_b_data[10]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "adc_b_data[11]" SITE "D11";
IOBUF PORT "adc_b_data[11]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "adc_b_data[12]" SITE "A12";
IOBUF PORT "adc_b_data[12]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "adc_b_data[13]" SITE "A13";
IOBUF PORT "adc_b_data[13]" IO_TYPE=LVCMOS33 PULLMODE=NONE;

# TRIGGER (clk_sample)
LOCATE COMP "trig_in" SITE "P4";
IOBUF PORT "trig_in" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "trig_out" SITE "R4";
IOBUF PORT "trig_out" IO_TYPE=LVDS;

# MARKERS (clk_sample)
LOCATE COMP "marker[0]" SITE "P6";
IOBUF PORT "marker[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "marker[1]" SITE "N4";
IOBUF PORT "marker[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "marker[2]" SITE "R6";
IOBUF PORT "marker[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "marker[3]" SITE "T4";
IOBUF PORT "marker[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "marker[4]" SITE "V4";
IOBUF PORT "marker[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "marker[5]" SITE "U5";
IOBUF PORT "marker[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "marker[6]" SITE "U6";
IOBUF PORT "marker[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "marker[7]" SITE "U4";
IOBUF PORT "marker[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# LOOPBACK SWITCHES, STATUS
LOCATE COMP "loop_en" SITE "W4";
IOBUF PORT "loop_en" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "loop_sel[0]" SITE "V6";
IOBUF PORT "loop_sel[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "loop_sel[1]" SITE "W5";
IOBUF PORT "loop_sel[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "loop_sel[2]" SITE "W6";
IOBUF PORT "loop_sel[2]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "status_led[0]" SITE "T3";
IOBUF PORT "status_led[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "status_led[1]" SITE "U3";
IOBUF PORT "status_led[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "status_led[2]" SITE "R3";
IOBUF PORT "status_led[2]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# RGMII RECEIVE (clk_rx)
LOCATE COMP "rgmii_rxc" SITE "H3";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rx_ctl" SITE "J3";
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[0]" SITE "H2";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[1]" SITE "H1";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[2]" SITE "K2";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[3]" SITE "J1";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "rgmii_rxc" 125 MHZ;

# RGMII TRANSMIT (clk_tx, clk_txc)
LOCATE COMP "rgmii_txc" SITE "L2";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl" SITE "M1";
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]" SITE "K1";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]" SITE "L1";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]" SITE "N1";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]" SITE "N2";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# PHY MANAGEMENT (clk_ctrl)
LOCATE COMP "mdc" SITE "K3";
IOBUF PORT "mdc" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "mdio" SITE "L3";
IOBUF PORT "mdio" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "phy_rst_n" SITE "N3";
IOBUF PORT "phy_rst_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# CONFIGURATION FLASH (clk_ctrl)
# Master SPI pins of bank 8. MCLK has no entry, USRMCLK drives it. MASTER_SPI_PORT stays at its
# default (DISABLE), because with ENABLE the port keeps the pins and USRMCLK cannot drive MCLK.
LOCATE COMP "flash_cs_n" SITE "AA2";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "flash_mosi" SITE "AE2";
IOBUF PORT "flash_mosi" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "flash_miso" SITE "AD2";
IOBUF PORT "flash_miso" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "flash_wp_n" SITE "AF2";
IOBUF PORT "flash_wp_n" IO_TYPE=LVCMOS33 SLEWRATE=SLOW;
LOCATE COMP "flash_hold_n" SITE "AE1";
IOBUF PORT "flash_hold_n" IO_TYPE=LVCMOS33 SLEWRATE=SLOW;
LOCATE COMP "reload_n" SITE "AA1";
IOBUF PORT "reload_n" IO_TYPE=LVCMOS33 OPENDRAIN=ON SLEWRATE=SLOW;
