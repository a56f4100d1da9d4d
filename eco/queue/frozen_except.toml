# written by eco/queue/eco.tcl (build/queue/pnr/frozen_except.toml); make checks that this copy equals it
[frozen]
except = [
  # removed: tail flop
  "u_syndrome.tail[0]$_DFF_P_",
  "u_syndrome.tail[100]$_DFF_P_",
  "u_syndrome.tail[101]$_DFF_P_",
  "u_syndrome.tail[102]$_DFF_P_",
  "u_syndrome.tail[103]$_DFF_P_",
  "u_syndrome.tail[104]$_DFF_P_",
  "u_syndrome.tail[105]$_DFF_P_",
  "u_syndrome.tail[106]$_DFF_P_",
  "u_syndrome.tail[107]$_DFF_P_",
  "u_syndrome.tail[108]$_DFF_P_",
  "u_syndrome.tail[109]$_DFF_P_",
  "u_syndrome.tail[10]$_DFF_P_",
  "u_syndrome.tail[110]$_DFF_P_",
  "u_syndrome.tail[111]$_DFF_P_",
  "u_syndrome.tail[112]$_DFF_P_",
  "u_syndrome.tail[113]$_DFF_P_",
  "u_syndrome.tail[114]$_DFF_P_",
  "u_syndrome.tail[115]$_DFF_P_",
  "u_syndrome.tail[116]$_DFF_P_",
  "u_syndrome.tail[117]$_DFF_P_",
  "u_syndrome.tail[118]$_DFF_P_",
  "u_syndrome.tail[119]$_DFF_P_",
  "u_syndrome.tail[11]$_DFF_P_",
  "u_syndrome.tail[120]$_DFF_P_",
  "u_syndrome.tail[121]$_DFF_P_",
  "u_syndrome.tail[122]$_DFF_P_",
  "u_syndrome.tail[123]$_DFF_P_",
  "u_syndrome.tail[124]$_DFF_P_",
  "u_syndrome.tail[125]$_DFF_P_",
  "u_syndrome.tail[126]$_DFF_P_",
  "u_syndrome.tail[127]$_DFF_P_",
  "u_syndrome.tail[128]$_DFF_P_",
  "u_syndrome.tail[129]$_DFF_P_",
  "u_syndrome.tail[12]$_DFF_P_",
  "u_syndrome.tail[130]$_DFF_P_",
  "u_syndrome.tail[131]$_DFF_P_",
  "u_syndrome.tail[132]$_DFF_P_",
  "u_syndrome.tail[133]$_DFF_P_",
  "u_syndrome.tail[134]$_DFF_P_",
  "u_syndrome.tail[135]$_DFF_P_",
  "u_syndrome.tail[136]$_DFF_P_",
  "u_syndrome.tail[137]$_DFF_P_",
  "u_syndrome.tail[138]$_DFF_P_",
  "u_syndrome.tail[139]$_DFF_P_",
  "u_syndrome.tail[13]$_DFF_P_",
  "u_syndrome.tail[140]$_DFF_P_",
  "u_syndrome.tail[141]$_DFF_P_",
  "u_syndrome.tail[142]$_DFF_P_",
  "u_syndrome.tail[143]$_DFF_P_",
  "u_syndrome.tail[144]$_DFF_P_",
  "u_syndrome.tail[145]$_DFF_P_",
  "u_syndrome.tail[146]$_DFF_P_",
  "u_syndrome.tail[147]$_DFF_P_",
  "u_syndrome.tail[148]$_DFF_P_",
  "u_syndrome.tail[149]$_DFF_P_",
  "u_syndrome.tail[14]$_DFF_P_",
  "u_syndrome.tail[150]$_DFF_P_",
  "u_syndrome.tail[151]$_DFF_P_",
  "u_syndrome.tail[152]$_DFF_P_",
  "u_syndrome.tail[153]$_DFF_P_",
  "u_syndrome.tail[154]$_DFF_P_",
  "u_syndrome.tail[155]$_DFF_P_",
  "u_syndrome.tail[156]$_DFF_P_",
  "u_syndrome.tail[157]$_DFF_P_",
  "u_syndrome.tail[158]$_DFF_P_",
  "u_syndrome.tail[159]$_DFF_P_",
  "u_syndrome.tail[15]$_DFF_P_",
  "u_syndrome.tail[160]$_DFF_P_",
  "u_syndrome.tail[161]$_DFF_P_",
  "u_syndrome.tail[162]$_DFF_P_",
  "u_syndrome.tail[163]$_DFF_P_",
  "u_syndrome.tail[164]$_DFF_P_",
  "u_syndrome.tail[165]$_DFF_P_",
  "u_syndrome.tail[166]$_DFF_P_",
  "u_syndrome.tail[167]$_DFF_P_",
  "u_syndrome.tail[168]$_DFF_P_",
  "u_syndrome.tail[169]$_DFF_P_",
  "u_syndrome.tail[16]$_DFF_P_",
  "u_syndrome.tail[170]$_DFF_P_",
  "u_syndrome.tail[171]$_DFF_P_",
  "u_syndrome.tail[172]$_DFF_P_",
  "u_syndrome.tail[173]$_DFF_P_",
  "u_syndrome.tail[174]$_DFF_P_",
  "u_syndrome.tail[175]$_DFF_P_",
  "u_syndrome.tail[176]$_DFF_P_",
  "u_syndrome.tail[177]$_DFF_P_",
  "u_syndrome.tail[178]$_DFF_P_",
  "u_syndrome.tail[179]$_DFF_P_",
  "u_syndrome.tail[17]$_DFF_P_",
  "u_syndrome.tail[180]$_DFF_P_",
  "u_syndrome.tail[181]$_DFF_P_",
  "u_syndrome.tail[182]$_DFF_P_",
  "u_syndrome.tail[183]$_DFF_P_",
  "u_syndrome.tail[184]$_DFF_P_",
  "u_syndrome.tail[185]$_DFF_P_",
  "u_syndrome.tail[186]$_DFF_P_",
  "u_syndrome.tail[187]$_DFF_P_",
  "u_syndrome.tail[188]$_DFF_P_",
  "u_syndrome.tail[189]$_DFF_P_",
  "u_syndrome.tail[18]$_DFF_P_",
  "u_syndrome.tail[190]$_DFF_P_",
  "u_syndrome.tail[191]$_DFF_P_",
  "u_syndrome.tail[192]$_DFF_P_",
  "u_syndrome.tail[193]$_DFF_P_",
  "u_syndrome.tail[194]$_DFF_P_",
  "u_syndrome.tail[195]$_DFF_P_",
  "u_syndrome.tail[196]$_DFF_P_",
  "u_syndrome.tail[197]$_DFF_P_",
  "u_syndrome.tail[198]$_DFF_P_",
  "u_syndrome.tail[199]$_DFF_P_",
  "u_syndrome.tail[19]$_DFF_P_",
  "u_syndrome.tail[1]$_DFF_P_",
  "u_syndrome.tail[200]$_DFF_P_",
  "u_syndrome.tail[201]$_DFF_P_",
  "u_syndrome.tail[202]$_DFF_P_",
  "u_syndrome.tail[203]$_DFF_P_",
  "u_syndrome.tail[204]$_DFF_P_",
  "u_syndrome.tail[205]$_DFF_P_",
  "u_syndrome.tail[206]$_DFF_P_",
  "u_syndrome.tail[207]$_DFF_P_",
  "u_syndrome.tail[208]$_DFF_P_",
  "u_syndrome.tail[209]$_DFF_P_",
  "u_syndrome.tail[20]$_DFF_P_",
  "u_syndrome.tail[210]$_DFF_P_",
  "u_syndrome.tail[211]$_DFF_P_",
  "u_syndrome.tail[212]$_DFF_P_",
  "u_syndrome.tail[213]$_DFF_P_",
  "u_syndrome.tail[214]$_DFF_P_",
  "u_syndrome.tail[215]$_DFF_P_",
  "u_syndrome.tail[216]$_DFF_P_",
  "u_syndrome.tail[217]$_DFF_P_",
  "u_syndrome.tail[218]$_DFF_P_",
  "u_syndrome.tail[219]$_DFF_P_",
  "u_syndrome.tail[21]$_DFF_P_",
  "u_syndrome.tail[220]$_DFF_P_",
  "u_syndrome.tail[221]$_DFF_P_",
  "u_syndrome.tail[222]$_DFF_P_",
  "u_syndrome.tail[223]$_DFF_P_",
  "u_syndrome.tail[224]$_DFF_P_",
  "u_syndrome.tail[225]$_DFF_P_",
  "u_syndrome.tail[226]$_DFF_P_",
  "u_syndrome.tail[227]$_DFF_P_",
  "u_syndrome.tail[228]$_DFF_P_",
  "u_syndrome.tail[229]$_DFF_P_",
  "u_syndrome.tail[22]$_DFF_P_",
  "u_syndrome.tail[230]$_DFF_P_",
  "u_syndrome.tail[231]$_DFF_P_",
  "u_syndrome.tail[232]$_DFF_P_",
  "u_syndrome.tail[233]$_DFF_P_",
  "u_syndrome.tail[234]$_DFF_P_",
  "u_syndrome.tail[235]$_DFF_P_",
  "u_syndrome.tail[236]$_DFF_P_",
  "u_syndrome.tail[237]$_DFF_P_",
  "u_syndrome.tail[238]$_DFF_P_",
  "u_syndrome.tail[239]$_DFF_P_",
  "u_syndrome.tail[23]$_DFF_P_",
  "u_syndrome.tail[240]$_DFF_P_",
  "u_syndrome.tail[241]$_DFF_P_",
  "u_syndrome.tail[242]$_DFF_P_",
  "u_syndrome.tail[243]$_DFF_P_",
  "u_syndrome.tail[244]$_DFF_P_",
  "u_syndrome.tail[245]$_DFF_P_",
  "u_syndrome.tail[246]$_DFF_P_",
  "u_syndrome.tail[247]$_DFF_P_",
  "u_syndrome.tail[248]$_DFF_P_",
  "u_syndrome.tail[249]$_DFF_P_",
  "u_syndrome.tail[24]$_DFF_P_",
  "u_syndrome.tail[250]$_DFF_P_",
  "u_syndrome.tail[251]$_DFF_P_",
  "u_syndrome.tail[252]$_DFF_P_",
  "u_syndrome.tail[253]$_DFF_P_",
  "u_syndrome.tail[254]$_DFF_P_",
  "u_syndrome.tail[255]$_DFF_P_",
  "u_syndrome.tail[256]$_DFF_P_",
  "u_syndrome.tail[257]$_DFF_P_",
  "u_syndrome.tail[258]$_DFF_P_",
  "u_syndrome.tail[259]$_DFF_P_",
  "u_syndrome.tail[25]$_DFF_P_",
  "u_syndrome.tail[260]$_DFF_P_",
  "u_syndrome.tail[261]$_DFF_P_",
  "u_syndrome.tail[262]$_DFF_P_",
  "u_syndrome.tail[263]$_DFF_P_",
  "u_syndrome.tail[264]$_DFF_P_",
  "u_syndrome.tail[265]$_DFF_P_",
  "u_syndrome.tail[266]$_DFF_P_",
  "u_syndrome.tail[267]$_DFF_P_",
  "u_syndrome.tail[268]$_DFF_P_",
  "u_syndrome.tail[269]$_DFF_P_",
  "u_syndrome.tail[26]$_DFF_P_",
  "u_syndrome.tail[270]$_DFF_P_",
  "u_syndrome.tail[271]$_DFF_P_",
  "u_syndrome.tail[272]$_DFF_P_",
  "u_syndrome.tail[273]$_DFF_P_",
  "u_syndrome.tail[274]$_DFF_P_",
  "u_syndrome.tail[275]$_DFF_P_",
  "u_syndrome.tail[276]$_DFF_P_",
  "u_syndrome.tail[277]$_DFF_P_",
  "u_syndrome.tail[278]$_DFF_P_",
  "u_syndrome.tail[279]$_DFF_P_",
  "u_syndrome.tail[27]$_DFF_P_",
  "u_syndrome.tail[280]$_DFF_P_",
  "u_syndrome.tail[281]$_DFF_P_",
  "u_syndrome.tail[282]$_DFF_P_",
  "u_syndrome.tail[283]$_DFF_P_",
  "u_syndrome.tail[284]$_DFF_P_",
  "u_syndrome.tail[285]$_DFF_P_",
  "u_syndrome.tail[286]$_DFF_P_",
  "u_syndrome.tail[287]$_DFF_P_",
  "u_syndrome.tail[288]$_DFF_P_",
  "u_syndrome.tail[289]$_DFF_P_",
  "u_syndrome.tail[28]$_DFF_P_",
  "u_syndrome.tail[290]$_DFF_P_",
  "u_syndrome.tail[291]$_DFF_P_",
  "u_syndrome.tail[292]$_DFF_P_",
  "u_syndrome.tail[293]$_DFF_P_",
  "u_syndrome.tail[294]$_DFF_P_",
  "u_syndrome.tail[295]$_DFF_P_",
  "u_syndrome.tail[296]$_DFF_P_",
  "u_syndrome.tail[297]$_DFF_P_",
  "u_syndrome.tail[298]$_DFF_P_",
  "u_syndrome.tail[299]$_DFF_P_",
  "u_syndrome.tail[29]$_DFF_P_",
  "u_syndrome.tail[2]$_DFF_P_",
  "u_syndrome.tail[300]$_DFF_P_",
  "u_syndrome.tail[301]$_DFF_P_",
  "u_syndrome.tail[302]$_DFF_P_",
  "u_syndrome.tail[303]$_DFF_P_",
  "u_syndrome.tail[304]$_DFF_P_",
  "u_syndrome.tail[305]$_DFF_P_",
  "u_syndrome.tail[306]$_DFF_P_",
  "u_syndrome.tail[30]$_DFF_P_",
  "u_syndrome.tail[31]$_DFF_P_",
  "u_syndrome.tail[32]$_DFF_P_",
  "u_syndrome.tail[33]$_DFF_P_",
  "u_syndrome.tail[34]$_DFF_P_",
  "u_syndrome.tail[35]$_DFF_P_",
  "u_syndrome.tail[36]$_DFF_P_",
  "u_syndrome.tail[37]$_DFF_P_",
  "u_syndrome.tail[38]$_DFF_P_",
  "u_syndrome.tail[39]$_DFF_P_",
  "u_syndrome.tail[3]$_DFF_P_",
  "u_syndrome.tail[40]$_DFF_P_",
  "u_syndrome.tail[41]$_DFF_P_",
  "u_syndrome.tail[42]$_DFF_P_",
  "u_syndrome.tail[43]$_DFF_P_",
  "u_syndrome.tail[44]$_DFF_P_",
  "u_syndrome.tail[45]$_DFF_P_",
  "u_syndrome.tail[46]$_DFF_P_",
  "u_syndrome.tail[47]$_DFF_P_",
  "u_syndrome.tail[48]$_DFF_P_",
  "u_syndrome.tail[49]$_DFF_P_",
  "u_syndrome.tail[4]$_DFF_P_",
  "u_syndrome.tail[50]$_DFF_P_",
  "u_syndrome.tail[51]$_DFF_P_",
  "u_syndrome.tail[52]$_DFF_P_",
  "u_syndrome.tail[53]$_DFF_P_",
  "u_syndrome.tail[54]$_DFF_P_",
  "u_syndrome.tail[55]$_DFF_P_",
  "u_syndrome.tail[56]$_DFF_P_",
  "u_syndrome.tail[57]$_DFF_P_",
  "u_syndrome.tail[58]$_DFF_P_",
  "u_syndrome.tail[59]$_DFF_P_",
  "u_syndrome.tail[5]$_DFF_P_",
  "u_syndrome.tail[60]$_DFF_P_",
  "u_syndrome.tail[61]$_DFF_P_",
  "u_syndrome.tail[62]$_DFF_P_",
  "u_syndrome.tail[63]$_DFF_P_",
  "u_syndrome.tail[64]$_DFF_P_",
  "u_syndrome.tail[65]$_DFF_P_",
  "u_syndrome.tail[66]$_DFF_P_",
  "u_syndrome.tail[67]$_DFF_P_",
  "u_syndrome.tail[68]$_DFF_P_",
  "u_syndrome.tail[69]$_DFF_P_",
  "u_syndrome.tail[6]$_SDFF_PP0_",
  "u_syndrome.tail[70]$_DFF_P_",
  "u_syndrome.tail[71]$_DFF_P_",
  "u_syndrome.tail[72]$_DFF_P_",
  "u_syndrome.tail[73]$_DFF_P_",
  "u_syndrome.tail[74]$_DFF_P_",
  "u_syndrome.tail[75]$_DFF_P_",
  "u_syndrome.tail[76]$_DFF_P_",
  "u_syndrome.tail[77]$_DFF_P_",
  "u_syndrome.tail[78]$_DFF_P_",
  "u_syndrome.tail[79]$_DFF_P_",
  "u_syndrome.tail[7]$_DFF_P_",
  "u_syndrome.tail[80]$_DFF_P_",
  "u_syndrome.tail[81]$_DFF_P_",
  "u_syndrome.tail[82]$_DFF_P_",
  "u_syndrome.tail[83]$_DFF_P_",
  "u_syndrome.tail[84]$_DFF_P_",
  "u_syndrome.tail[85]$_DFF_P_",
  "u_syndrome.tail[86]$_DFF_P_",
  "u_syndrome.tail[87]$_DFF_P_",
  "u_syndrome.tail[88]$_DFF_P_",
  "u_syndrome.tail[89]$_DFF_P_",
  "u_syndrome.tail[8]$_DFF_P_",
  "u_syndrome.tail[90]$_DFF_P_",
  "u_syndrome.tail[91]$_DFF_P_",
  "u_syndrome.tail[92]$_DFF_P_",
  "u_syndrome.tail[93]$_DFF_P_",
  "u_syndrome.tail[94]$_DFF_P_",
  "u_syndrome.tail[95]$_DFF_P_",
  "u_syndrome.tail[96]$_DFF_P_",
  "u_syndrome.tail[97]$_DFF_P_",
  "u_syndrome.tail[98]$_DFF_P_",
  "u_syndrome.tail[99]$_DFF_P_",
  "u_syndrome.tail[9]$_DFF_P_",
  # removed: tail clock gate
  "u_syndrome.u_tail_clock_gate/u_icg",
  # removed: clock buffer of the tail gate's subtree
  "clkbuf_0__014308_",
  "clkbuf_2_0__f__014308_",
  "clkbuf_2_1__f__014308_",
  "clkbuf_2_2__f__014308_",
  "clkbuf_2_3__f__014308_",
  "clkbuf_leaf_0__014308_",
  "clkbuf_leaf_10__014308_",
  "clkbuf_leaf_11__014308_",
  "clkbuf_leaf_12__014308_",
  "clkbuf_leaf_13__014308_",
  "clkbuf_leaf_14__014308_",
  "clkbuf_leaf_15__014308_",
  "clkbuf_leaf_1__014308_",
  "clkbuf_leaf_2__014308_",
  "clkbuf_leaf_3__014308_",
  "clkbuf_leaf_4__014308_",
  "clkbuf_leaf_5__014308_",
  "clkbuf_leaf_6__014308_",
  "clkbuf_leaf_7__014308_",
  "clkbuf_leaf_8__014308_",
  "clkbuf_leaf_9__014308_",
  # removed: hold buffer on a scan link or input of a removed flop
  "hold12046",
  "hold12050",
  "hold12051",
  "hold12052",
  "hold12053",
  "hold12054",
  "hold12056",
  "hold12061",
  "hold12062",
  "hold12063",
  "hold12067",
  "hold12069",
  "hold12070",
  "hold12072",
  "hold12076",
  "hold12078",
  "hold12079",
  "hold12080",
  "hold12082",
  "hold12084",
  "hold12086",
  "hold12088",
  "hold12090",
  "hold12091",
  "hold12093",
  "hold12095",
  "hold12096",
  "hold12099",
  "hold12100",
  "hold12105",
  "hold12106",
  "hold12107",
  "hold12110",
  "hold12111",
  "hold12112",
  "hold12113",
  "hold12114",
  "hold12115",
  "hold12118",
  "hold12121",
  "hold12122",
  "hold12123",
  "hold12126",
  "hold12127",
  "hold12128",
  "hold12129",
  "hold12131",
  "hold12132",
  "hold12133",
  "hold12135",
  "hold12137",
  "hold12138",
  "hold12140",
  "hold12141",
  "hold12142",
  "hold12143",
  "hold12146",
  "hold12153",
  "hold12156",
  "hold12158",
  "hold12159",
  "hold13020",
  "hold13021",
  "hold13023",
  "hold13024",
  "hold13027",
  "hold13031",
  "hold13032",
  "hold13035",
  "hold13038",
  "hold13042",
  "hold13044",
  "hold13045",
  "hold13046",
  "hold13048",
  "hold13049",
  "hold13059",
  "hold13061",
  "hold13064",
  "hold13068",
  "hold13070",
  "hold13073",
  "hold13078",
  "hold13092",
  "hold13101",
  "hold13110",
  "hold14929",
  "hold14930",
  "hold14958",
  "hold14989",
  "hold15176",
  "hold15179",
  "hold15201",
  "hold15209",
  "hold15231",
  "hold15237",
  "hold15241",
  "hold15273",
  "hold15292",
  "hold15303",
  "hold15321",
  "hold15323",
  "hold15325",
  "hold15329",
  "hold15343",
  "hold15344",
  "hold15356",
  "hold15362",
  "hold15380",
  "hold15386",
  "hold15387",
  "hold15388",
  "hold15398",
  "hold15408",
  "hold15409",
  "hold15410",
  "hold15411",
  "hold15413",
  "hold15417",
  "hold15419",
  "hold15423",
  "hold15430",
  "hold15439",
  "hold15440",
  "hold15653",
  "hold15689",
  "hold15721",
  "hold15725",
  "hold15726",
  "hold15732",
  "hold15733",
  "hold15735",
  "hold15739",
  "hold15741",
  "hold15744",
  "hold15747",
  "hold15748",
  "hold15756",
  "hold15757",
  "hold15768",
  "hold15771",
  "hold15776",
  "hold16023",
  "hold16028",
  "hold16036",
  "hold16038",
  "hold16047",
  "hold16065",
  "hold16070",
  "hold16074",
  "hold16077",
  "hold16091",
  "hold16093",
  "hold16098",
  "hold16106",
  "hold16783",
  # removed: gate or buffer left without loads: head mux, tail select, tail_valid next state
  "_098592_",
  "_098593_",
  "_098594_",
  "_098595_",
  "_098596_",
  "_098597_",
  "_098598_",
  "_098599_",
  "_098600_",
  "_098601_",
  "_098602_",
  "_098603_",
  "_098604_",
  "_098605_",
  "_098606_",
  "_098607_",
  "_098608_",
  "_098609_",
  "_098610_",
  "_098611_",
  "_098612_",
  "_098613_",
  "_098614_",
  "_098615_",
  "_098616_",
  "_098617_",
  "_099192_",
  "_099288_",
  "_099289_",
  "_099290_",
  "_099291_",
  "_099292_",
  "_099293_",
  "_099294_",
  "_099295_",
  "_099296_",
  "_099297_",
  "_099298_",
  "_099299_",
  "_099300_",
  "_099301_",
  "_099302_",
  "_101382_",
  "_102267_",
  "_102381_",
  "_102382_",
  "_102383_",
  "_102384_",
  "_102385_",
  "_102386_",
  "_102387_",
  "_102388_",
  "_102389_",
  "_102390_",
  "_102391_",
  "_102392_",
  "_102393_",
  "_102394_",
  "_102395_",
  "_103177_",
  "_103178_",
  "_103179_",
  "_103180_",
  "_103181_",
  "_103182_",
  "_103183_",
  "_103184_",
  "_103185_",
  "_103186_",
  "_103187_",
  "_103188_",
  "_103189_",
  "_103190_",
  "_103191_",
  "_103192_",
  "_103193_",
  "_103194_",
  "_103195_",
  "_103196_",
  "_103197_",
  "_106708_",
  "_106709_",
  "_134787_",
  "_134788_",
  "_134789_",
  "_134790_",
  "_134791_",
  "_134792_",
  "_134793_",
  "_134794_",
  "_134795_",
  "_134797_",
  "_134798_",
  "_134799_",
  "_134800_",
  "_134802_",
  "_134803_",
  "_134804_",
  "_134805_",
  "_134807_",
  "_134808_",
  "_134810_",
  "_134812_",
  "_139203_",
  "_139204_",
  "_150460_",
  "_150897_",
  "_150914_",
  "_151112_",
  "_151225_",
  "_151239_",
  "_151751_",
  "_151794_",
  "_151799_",
  "_152505_",
  "_152512_",
  "_153400_",
  "_153404_",
  "_153419_",
  "_153420_",
  "_153421_",
  "_153422_",
  "_153423_",
  "_153461_",
  "_154004_",
  "_154945_",
  "_154953_",
  "_154959_",
  "_154960_",
  "_154964_",
  "_155178_",
  "_155196_",
  "_155197_",
  "_155322_",
  "_155933_",
  "_155982_",
  "_156007_",
  "_156008_",
  "_158203_",
  "_158445_",
  "_161724_",
  "_161750_",
  "_161753_",
  "_161791_",
  "_161797_",
  "_161817_",
  "_161853_",
  "_162122_",
  "_162407_",
  "_162448_",
  "_162482_",
  "_162490_",
  "_162511_",
  "_162522_",
  "_162524_",
  "_162541_",
  "_162542_",
  "_162547_",
  "_162552_",
  "_162557_",
  "_162562_",
  "_162566_",
  "_162584_",
  "_162589_",
  "_162696_",
  "_162740_",
  "_162758_",
  "_162761_",
  "_162764_",
  "_162770_",
  "_162772_",
  "_162777_",
  "_162799_",
  "_162802_",
  "_162814_",
  "_162818_",
  "_162819_",
  "_162822_",
  "_164116_",
  "_164226_",
  "_164257_",
  "_164275_",
  "_164299_",
  "_164729_",
  "_164822_",
  "_164890_",
  "_164897_",
  "_164972_",
  "_164979_",
  "_164992_",
  "_164993_",
  "_164996_",
  "_164999_",
  "_165004_",
  "_165013_",
  "_165035_",
  "_165040_",
  "_166778_",
  "_167773_",
  "_167777_",
  "_167788_",
  "_167800_",
  "_167804_",
  "_167819_",
  "_167823_",
  "_167826_",
  "_167831_",
  "_167839_",
  "_167840_",
  "_167842_",
  "_167846_",
  "_167849_",
  "_167852_",
  "_167861_",
  "_167865_",
  "_167868_",
  "_167874_",
  "_167877_",
  "_167879_",
  "_167890_",
  "_167893_",
  "_167898_",
  "_167899_",
  "_167902_",
  "_167910_",
  "_167918_",
  "_167955_",
  "_167961_",
  "_168009_",
  "_168024_",
  "_168026_",
  "_168029_",
  "_168037_",
  "_168040_",
  "_168043_",
  "_168050_",
  "_168051_",
  "_168060_",
  "_168096_",
  "_168102_",
  "_168117_",
  "_168123_",
  "_168131_",
  "_168134_",
  "_168137_",
  "_168140_",
  "_168145_",
  "_168156_",
  "_168163_",
  "_168167_",
  "_168174_",
  "_168626_",
  "_168628_",
  "_168647_",
  "_168651_",
  "_168659_",
  "_168671_",
  "_168675_",
  "_168690_",
  "_168696_",
  "_168716_",
  "_168732_",
  "_168737_",
  "_168743_",
  "_168748_",
  "_168749_",
  "_168761_",
  "_168764_",
  "_168767_",
  "_168769_",
  "_168772_",
  "_168781_",
  "_168791_",
  "_168796_",
  "_168805_",
  "_168808_",
  "_168811_",
  "_168812_",
  "_168815_",
  "_168816_",
  "_168830_",
  "_168831_",
  "_168832_",
  "_168835_",
  "_168840_",
  "_168843_",
  "_168846_",
  "_168847_",
  "_168854_",
  "_168887_",
  "_168952_",
  "_168962_",
  "_168966_",
  "_168978_",
  "_168982_",
  "_168986_",
  "_169006_",
  "_169028_",
  "_169035_",
  "_169043_",
  "_169046_",
  "_169051_",
  "_169054_",
  "_169063_",
  "_169066_",
  "_169074_",
  "_169083_",
  "_169086_",
  "_169089_",
  "_169091_",
  "_169093_",
  "_169094_",
  "_169109_",
  "_169112_",
  "_169115_",
  "_169122_",
  "_169125_",
  "_169138_",
  "_169143_",
  "_169150_",
  "_169153_",
  "_169154_",
  "_169165_",
  "_169168_",
  "_169171_",
  "_169177_",
  "_169197_",
  "_169200_",
  "_169210_",
  "_169215_",
  "_169222_",
  "_169225_",
  "_169226_",
  "_169227_",
  "_169230_",
  "_169231_",
  "_169232_",
  "_169247_",
  "_169250_",
  "_170265_",
  "_170422_",
  "_170882_",
  "_170886_",
  "_170889_",
  "_170896_",
  "_170899_",
  "_170905_",
  "_170909_",
  "_170910_",
  "_170912_",
  "_170917_",
  "_170920_",
  "_170922_",
  "_170927_",
  "_170940_",
  "_170950_",
  "_170968_",
  "_170982_",
  "_170983_",
  "_170989_",
  "_171005_",
  "_171476_",
  "_171485_",
  "_171488_",
  "_171503_",
  "_171508_",
  "_171511_",
  "_171515_",
  "_171518_",
  "_171520_",
  "_171521_",
  "_171524_",
  "_171539_",
  "_171542_",
  "_171543_",
  "_171548_",
  "_171551_",
  "_171554_",
  "_171557_",
  "_171560_",
  "_171563_",
  "_171576_",
  "_171577_",
  "_171584_",
  "_171585_",
  "_171587_",
  "_171588_",
  "_171589_",
  "_171590_",
  "_171591_",
  "_171594_",
  "_171599_",
  "_171602_",
  "_171605_",
  "_171635_",
  "_171642_",
  "_171646_",
  "_171648_",
  "_171649_",
  "_171658_",
  "_171667_",
  "_171672_",
  "_171675_",
  "_171683_",
  "_171686_",
  "_171691_",
  "_171697_",
  "_171701_",
  "_171704_",
  "_171717_",
  "_171722_",
  "_171725_",
  "_171742_",
  "_171744_",
  "_171747_",
  "_171750_",
  "_171763_",
  "_173018_",
  "_173026_",
  "_173034_",
  "_173038_",
  "_173044_",
  "_173084_",
  "_173085_",
  "_173088_",
  "_173093_",
  "_173100_",
  "_173101_",
  "_173102_",
  "_173103_",
  "_173106_",
  "_173378_",
  "_173381_",
  "_173421_",
  "_173428_",
  "_173445_",
  "rebuffer3588",
  "rebuffer3589",
  "rebuffer5489",
  "rebuffer5491",
  "rebuffer5492",
  "rebuffer5493",
  "rebuffer5557",
  "rebuffer5558",
  "rebuffer5559",
  "rebuffer5560",
  "rebuffer5561",
  "rebuffer5562",
  "rebuffer5564",
  "rebuffer5566",
  "rebuffer5568",
  "rebuffer5569",
  "rebuffer5574",
  "rebuffer5575",
  "rebuffer5577",
  "rebuffer5580",
  "rebuffer6414",
  "rebuffer7391",
  "rebuffer7392",
  "rebuffer7422",
  "rebuffer7429",
  # removed: tail_valid
  "u_syndrome.tail_valid$_SDFF_PP0_",
  # reconnected: head loads the new entry directly
  "u_syndrome.head[0]$_DFF_P_",
  "u_syndrome.head[100]$_DFF_P_",
  "u_syndrome.head[101]$_DFF_P_",
  "u_syndrome.head[102]$_DFF_P_",
  "u_syndrome.head[103]$_DFF_P_",
  "u_syndrome.head[104]$_DFF_P_",
  "u_syndrome.head[105]$_DFF_P_",
  "u_syndrome.head[106]$_DFF_P_",
  "u_syndrome.head[107]$_DFF_P_",
  "u_syndrome.head[108]$_DFF_P_",
  "u_syndrome.head[109]$_DFF_P_",
  "u_syndrome.head[10]$_DFF_P_",
  "u_syndrome.head[110]$_DFF_P_",
  "u_syndrome.head[111]$_DFF_P_",
  "u_syndrome.head[112]$_DFF_P_",
  "u_syndrome.head[113]$_DFF_P_",
  "u_syndrome.head[114]$_DFF_P_",
  "u_syndrome.head[115]$_DFF_P_",
  "u_syndrome.head[116]$_DFF_P_",
  "u_syndrome.head[117]$_DFF_P_",
  "u_syndrome.head[118]$_DFF_P_",
  "u_syndrome.head[119]$_DFF_P_",
  "u_syndrome.head[11]$_DFF_P_",
  "u_syndrome.head[120]$_DFF_P_",
  "u_syndrome.head[121]$_DFF_P_",
  "u_syndrome.head[122]$_DFF_P_",
  "u_syndrome.head[123]$_DFF_P_",
  "u_syndrome.head[124]$_DFF_P_",
  "u_syndrome.head[125]$_DFF_P_",
  "u_syndrome.head[126]$_DFF_P_",
  "u_syndrome.head[127]$_DFF_P_",
  "u_syndrome.head[128]$_DFF_P_",
  "u_syndrome.head[129]$_DFF_P_",
  "u_syndrome.head[12]$_DFF_P_",
  "u_syndrome.head[130]$_DFF_P_",
  "u_syndrome.head[131]$_DFF_P_",
  "u_syndrome.head[132]$_DFF_P_",
  "u_syndrome.head[133]$_DFF_P_",
  "u_syndrome.head[134]$_DFF_P_",
  "u_syndrome.head[135]$_DFF_P_",
  "u_syndrome.head[136]$_DFF_P_",
  "u_syndrome.head[137]$_DFF_P_",
  "u_syndrome.head[138]$_DFF_P_",
  "u_syndrome.head[139]$_DFF_P_",
  "u_syndrome.head[13]$_DFF_P_",
  "u_syndrome.head[140]$_DFF_P_",
  "u_syndrome.head[141]$_DFF_P_",
  "u_syndrome.head[142]$_DFF_P_",
  "u_syndrome.head[143]$_DFF_P_",
  "u_syndrome.head[144]$_DFF_P_",
  "u_syndrome.head[145]$_DFF_P_",
  "u_syndrome.head[146]$_DFF_P_",
  "u_syndrome.head[147]$_DFF_P_",
  "u_syndrome.head[148]$_DFF_P_",
  "u_syndrome.head[149]$_DFF_P_",
  "u_syndrome.head[14]$_DFF_P_",
  "u_syndrome.head[150]$_DFF_P_",
  "u_syndrome.head[151]$_DFF_P_",
  "u_syndrome.head[152]$_DFF_P_",
  "u_syndrome.head[153]$_DFF_P_",
  "u_syndrome.head[154]$_DFF_P_",
  "u_syndrome.head[155]$_DFF_P_",
  "u_syndrome.head[156]$_DFF_P_",
  "u_syndrome.head[157]$_DFF_P_",
  "u_syndrome.head[158]$_DFF_P_",
  "u_syndrome.head[159]$_DFF_P_",
  "u_syndrome.head[15]$_DFF_P_",
  "u_syndrome.head[160]$_DFF_P_",
  "u_syndrome.head[161]$_DFF_P_",
  "u_syndrome.head[162]$_DFF_P_",
  "u_syndrome.head[163]$_DFF_P_",
  "u_syndrome.head[164]$_DFF_P_",
  "u_syndrome.head[165]$_DFF_P_",
  "u_syndrome.head[166]$_DFF_P_",
  "u_syndrome.head[167]$_DFF_P_",
  "u_syndrome.head[168]$_DFF_P_",
  "u_syndrome.head[169]$_DFF_P_",
  "u_syndrome.head[16]$_DFF_P_",
  "u_syndrome.head[170]$_DFF_P_",
  "u_syndrome.head[171]$_DFF_P_",
  "u_syndrome.head[172]$_DFF_P_",
  "u_syndrome.head[173]$_DFF_P_",
  "u_syndrome.head[174]$_DFF_P_",
  "u_syndrome.head[175]$_DFF_P_",
  "u_syndrome.head[176]$_DFF_P_",
  "u_syndrome.head[177]$_DFF_P_",
  "u_syndrome.head[178]$_DFF_P_",
  "u_syndrome.head[179]$_DFF_P_",
  "u_syndrome.head[17]$_DFF_P_",
  "u_syndrome.head[180]$_DFF_P_",
  "u_syndrome.head[181]$_DFF_P_",
  "u_syndrome.head[182]$_DFF_P_",
  "u_syndrome.head[183]$_DFF_P_",
  "u_syndrome.head[184]$_DFF_P_",
  "u_syndrome.head[185]$_DFF_P_",
  "u_syndrome.head[186]$_DFF_P_",
  "u_syndrome.head[187]$_DFF_P_",
  "u_syndrome.head[188]$_DFF_P_",
  "u_syndrome.head[189]$_DFF_P_",
  "u_syndrome.head[18]$_DFF_P_",
  "u_syndrome.head[190]$_DFF_P_",
  "u_syndrome.head[191]$_DFF_P_",
  "u_syndrome.head[192]$_DFF_P_",
  "u_syndrome.head[193]$_DFF_P_",
  "u_syndrome.head[194]$_DFF_P_",
  "u_syndrome.head[195]$_DFF_P_",
  "u_syndrome.head[196]$_DFF_P_",
  "u_syndrome.head[197]$_DFF_P_",
  "u_syndrome.head[198]$_DFF_P_",
  "u_syndrome.head[199]$_DFF_P_",
  "u_syndrome.head[19]$_DFF_P_",
  "u_syndrome.head[1]$_DFF_P_",
  "u_syndrome.head[200]$_DFF_P_",
  "u_syndrome.head[201]$_DFF_P_",
  "u_syndrome.head[202]$_DFF_P_",
  "u_syndrome.head[203]$_DFF_P_",
  "u_syndrome.head[204]$_DFF_P_",
  "u_syndrome.head[205]$_DFF_P_",
  "u_syndrome.head[206]$_DFF_P_",
  "u_syndrome.head[207]$_DFF_P_",
  "u_syndrome.head[208]$_DFF_P_",
  "u_syndrome.head[209]$_DFF_P_",
  "u_syndrome.head[20]$_DFF_P_",
  "u_syndrome.head[210]$_DFF_P_",
  "u_syndrome.head[211]$_DFF_P_",
  "u_syndrome.head[212]$_DFF_P_",
  "u_syndrome.head[213]$_DFF_P_",
  "u_syndrome.head[214]$_DFF_P_",
  "u_syndrome.head[215]$_DFF_P_",
  "u_syndrome.head[216]$_DFF_P_",
  "u_syndrome.head[217]$_DFF_P_",
  "u_syndrome.head[218]$_DFF_P_",
  "u_syndrome.head[219]$_DFF_P_",
  "u_syndrome.head[21]$_DFF_P_",
  "u_syndrome.head[220]$_DFF_P_",
  "u_syndrome.head[221]$_DFF_P_",
  "u_syndrome.head[222]$_DFF_P_",
  "u_syndrome.head[223]$_DFF_P_",
  "u_syndrome.head[224]$_DFF_P_",
  "u_syndrome.head[225]$_DFF_P_",
  "u_syndrome.head[226]$_DFF_P_",
  "u_syndrome.head[227]$_DFF_P_",
  "u_syndrome.head[228]$_DFF_P_",
  "u_syndrome.head[229]$_DFF_P_",
  "u_syndrome.head[22]$_DFF_P_",
  "u_syndrome.head[230]$_DFF_P_",
  "u_syndrome.head[231]$_DFF_P_",
  "u_syndrome.head[232]$_DFF_P_",
  "u_syndrome.head[233]$_DFF_P_",
  "u_syndrome.head[234]$_DFF_P_",
  "u_syndrome.head[235]$_DFF_P_",
  "u_syndrome.head[236]$_DFF_P_",
  "u_syndrome.head[237]$_DFF_P_",
  "u_syndrome.head[238]$_DFF_P_",
  "u_syndrome.head[239]$_DFF_P_",
  "u_syndrome.head[23]$_DFF_P_",
  "u_syndrome.head[240]$_DFF_P_",
  "u_syndrome.head[241]$_DFF_P_",
  "u_syndrome.head[242]$_DFF_P_",
  "u_syndrome.head[243]$_DFF_P_",
  "u_syndrome.head[244]$_DFF_P_",
  "u_syndrome.head[245]$_DFF_P_",
  "u_syndrome.head[246]$_DFF_P_",
  "u_syndrome.head[247]$_DFF_P_",
  "u_syndrome.head[248]$_DFF_P_",
  "u_syndrome.head[249]$_DFF_P_",
  "u_syndrome.head[24]$_DFF_P_",
  "u_syndrome.head[250]$_DFF_P_",
  "u_syndrome.head[251]$_DFF_P_",
  "u_syndrome.head[252]$_DFF_P_",
  "u_syndrome.head[253]$_DFF_P_",
  "u_syndrome.head[254]$_DFF_P_",
  "u_syndrome.head[255]$_DFF_P_",
  "u_syndrome.head[256]$_DFF_P_",
  "u_syndrome.head[257]$_DFF_P_",
  "u_syndrome.head[258]$_DFF_P_",
  "u_syndrome.head[259]$_DFF_P_",
  "u_syndrome.head[25]$_DFF_P_",
  "u_syndrome.head[260]$_DFF_P_",
  "u_syndrome.head[261]$_DFF_P_",
  "u_syndrome.head[262]$_DFF_P_",
  "u_syndrome.head[263]$_DFF_P_",
  "u_syndrome.head[264]$_DFF_P_",
  "u_syndrome.head[265]$_DFF_P_",
  "u_syndrome.head[266]$_DFF_P_",
  "u_syndrome.head[267]$_DFF_P_",
  "u_syndrome.head[268]$_DFF_P_",
  "u_syndrome.head[269]$_DFF_P_",
  "u_syndrome.head[26]$_DFF_P_",
  "u_syndrome.head[270]$_DFF_P_",
  "u_syndrome.head[271]$_DFF_P_",
  "u_syndrome.head[272]$_DFF_P_",
  "u_syndrome.head[273]$_DFF_P_",
  "u_syndrome.head[274]$_DFF_P_",
  "u_syndrome.head[275]$_DFF_P_",
  "u_syndrome.head[276]$_DFF_P_",
  "u_syndrome.head[277]$_DFF_P_",
  "u_syndrome.head[278]$_DFF_P_",
  "u_syndrome.head[279]$_DFF_P_",
  "u_syndrome.head[27]$_DFF_P_",
  "u_syndrome.head[280]$_DFF_P_",
  "u_syndrome.head[281]$_DFF_P_",
  "u_syndrome.head[282]$_DFF_P_",
  "u_syndrome.head[283]$_DFF_P_",
  "u_syndrome.head[284]$_DFF_P_",
  "u_syndrome.head[285]$_DFF_P_",
  "u_syndrome.head[286]$_DFF_P_",
  "u_syndrome.head[287]$_DFF_P_",
  "u_syndrome.head[288]$_DFF_P_",
  "u_syndrome.head[289]$_DFF_P_",
  "u_syndrome.head[28]$_DFF_P_",
  "u_syndrome.head[290]$_DFF_P_",
  "u_syndrome.head[291]$_DFF_P_",
  "u_syndrome.head[292]$_DFF_P_",
  "u_syndrome.head[293]$_DFF_P_",
  "u_syndrome.head[294]$_DFF_P_",
  "u_syndrome.head[295]$_DFF_P_",
  "u_syndrome.head[296]$_DFF_P_",
  "u_syndrome.head[297]$_DFF_P_",
  "u_syndrome.head[298]$_DFF_P_",
  "u_syndrome.head[299]$_DFF_P_",
  "u_syndrome.head[29]$_DFF_P_",
  "u_syndrome.head[2]$_DFF_P_",
  "u_syndrome.head[300]$_DFF_P_",
  "u_syndrome.head[301]$_DFF_P_",
  "u_syndrome.head[302]$_DFF_P_",
  "u_syndrome.head[303]$_DFF_P_",
  "u_syndrome.head[304]$_DFF_P_",
  "u_syndrome.head[305]$_DFF_P_",
  "u_syndrome.head[306]$_DFF_P_",
  "u_syndrome.head[30]$_DFF_P_",
  "u_syndrome.head[31]$_DFF_P_",
  "u_syndrome.head[32]$_DFF_P_",
  "u_syndrome.head[33]$_DFF_P_",
  "u_syndrome.head[34]$_DFF_P_",
  "u_syndrome.head[35]$_DFF_P_",
  "u_syndrome.head[36]$_DFF_P_",
  "u_syndrome.head[37]$_DFF_P_",
  "u_syndrome.head[38]$_DFF_P_",
  "u_syndrome.head[39]$_DFF_P_",
  "u_syndrome.head[3]$_DFF_P_",
  "u_syndrome.head[40]$_DFF_P_",
  "u_syndrome.head[41]$_DFF_P_",
  "u_syndrome.head[42]$_DFF_P_",
  "u_syndrome.head[43]$_DFF_P_",
  "u_syndrome.head[44]$_DFF_P_",
  "u_syndrome.head[45]$_DFF_P_",
  "u_syndrome.head[46]$_DFF_P_",
  "u_syndrome.head[47]$_DFF_P_",
  "u_syndrome.head[48]$_DFF_P_",
  "u_syndrome.head[49]$_DFF_P_",
  "u_syndrome.head[4]$_DFF_P_",
  "u_syndrome.head[50]$_DFF_P_",
  "u_syndrome.head[51]$_DFF_P_",
  "u_syndrome.head[52]$_DFF_P_",
  "u_syndrome.head[53]$_DFF_P_",
  "u_syndrome.head[54]$_DFF_P_",
  "u_syndrome.head[55]$_DFF_P_",
  "u_syndrome.head[56]$_DFF_P_",
  "u_syndrome.head[57]$_DFF_P_",
  "u_syndrome.head[58]$_DFF_P_",
  "u_syndrome.head[59]$_DFF_P_",
  "u_syndrome.head[5]$_DFF_P_",
  "u_syndrome.head[60]$_DFF_P_",
  "u_syndrome.head[61]$_DFF_P_",
  "u_syndrome.head[62]$_DFF_P_",
  "u_syndrome.head[63]$_DFF_P_",
  "u_syndrome.head[64]$_DFF_P_",
  "u_syndrome.head[65]$_DFF_P_",
  "u_syndrome.head[66]$_DFF_P_",
  "u_syndrome.head[67]$_DFF_P_",
  "u_syndrome.head[68]$_DFF_P_",
  "u_syndrome.head[69]$_DFF_P_",
  "u_syndrome.head[6]$_DFF_P_",
  "u_syndrome.head[70]$_DFF_P_",
  "u_syndrome.head[71]$_DFF_P_",
  "u_syndrome.head[72]$_DFF_P_",
  "u_syndrome.head[73]$_DFF_P_",
  "u_syndrome.head[74]$_DFF_P_",
  "u_syndrome.head[75]$_DFF_P_",
  "u_syndrome.head[76]$_DFF_P_",
  "u_syndrome.head[77]$_DFF_P_",
  "u_syndrome.head[78]$_DFF_P_",
  "u_syndrome.head[79]$_DFF_P_",
  "u_syndrome.head[7]$_DFF_P_",
  "u_syndrome.head[80]$_DFF_P_",
  "u_syndrome.head[81]$_DFF_P_",
  "u_syndrome.head[82]$_DFF_P_",
  "u_syndrome.head[83]$_DFF_P_",
  "u_syndrome.head[84]$_DFF_P_",
  "u_syndrome.head[85]$_DFF_P_",
  "u_syndrome.head[86]$_DFF_P_",
  "u_syndrome.head[87]$_DFF_P_",
  "u_syndrome.head[88]$_DFF_P_",
  "u_syndrome.head[89]$_DFF_P_",
  "u_syndrome.head[8]$_DFF_P_",
  "u_syndrome.head[90]$_DFF_P_",
  "u_syndrome.head[91]$_DFF_P_",
  "u_syndrome.head[92]$_DFF_P_",
  "u_syndrome.head[93]$_DFF_P_",
  "u_syndrome.head[94]$_DFF_P_",
  "u_syndrome.head[95]$_DFF_P_",
  "u_syndrome.head[96]$_DFF_P_",
  "u_syndrome.head[97]$_DFF_P_",
  "u_syndrome.head[98]$_DFF_P_",
  "u_syndrome.head[99]$_DFF_P_",
  "u_syndrome.head[9]$_DFF_P_",
  # reconnected: head gate enabled by codeword_end
  "u_syndrome.u_head_clock_gate/u_icg",
  # reconnected: scan chain closed around a removed flop
  "u_codeword_buffer.g_bank[1].g_half[1].u_regfile.rd_data[2]$_DFF_P_",
  "u_codeword_buffer.g_bank[1].g_half[1].u_regfile.wdata_q[47]$_DFF_P_",
  "u_deskew.beat_data[13]$_DFF_P_",
  "u_deskew.beat_data[26]$_DFF_P_",
  "u_deskew.beat_data[54]$_DFF_P_",
  "u_deskew.beat_data[71]$_DFF_P_",
  "u_deskew.beat_data[74]$_DFF_P_",
  "u_deskew.beat_data[94]$_DFF_P_",
  "u_deskew.beat_data[9]$_DFF_P_",
  "u_kes.evaluator[0].u_element.delta[6]$_DFF_P_",
  "u_kes.group[0].discrepancy[8]$_DFF_P_",
  "u_kes.group[1].discrepancy[2]$_DFF_P_",
  "u_kes.group[2].discrepancy[1]$_DFF_P_",
  "u_kes.group[2].discrepancy[2]$_DFF_P_",
  "u_kes.group[2].discrepancy[6]$_DFF_P_",
  "u_kes.group[2].discrepancy[7]$_DFF_P_",
  "u_kes.group[3].discrepancy[6]$_DFF_P_",
  "u_kes.group[3].gamma[6]$_DFFE_PP_",
  "u_kes.group[7].discrepancy[5]$_DFF_P_",
  "u_kes.locator[14].u_element.theta[1]$_DFFE_PP_",
  "u_kes.locator[14].u_element.theta[2]$_DFFE_PP_",
  "u_kes.locator[15].u_element.delta[2]$_DFF_P_",
  "u_kes.locator[15].u_element.theta[1]$_DFFE_PP_",
  "u_kes.locator[15].u_element.theta[7]$_DFFE_PP_",
  "u_kes.locator[16].u_element.theta[5]$_DFFE_PP_",
  "u_kes.locator[18].u_element.delta[3]$_DFF_P_",
  "u_kes.locator[25].u_element.theta[1]$_DFFE_PP_",
  "u_kes.locator[25].u_element.theta[8]$_DFFE_PP_",
  "u_kes.result_lambda[128]$_DFF_P_",
  "u_kes.result_length[3]$_DFF_P_",
  "u_kes.result_omega[16]$_DFF_P_",
  "u_kes.result_omega[20]$_DFF_P_",
  "u_kes.result_omega[22]$_DFF_P_",
  "u_kes.result_omega[24]$_DFF_P_",
  "u_kes.result_omega[25]$_DFF_P_",
  "u_kes.result_omega[27]$_DFF_P_",
  "u_kes.result_omega[43]$_DFF_P_",
  "u_kes.result_omega[45]$_DFF_P_",
  "u_kes.result_omega[47]$_DFF_P_",
  "u_kes.result_omega[9]$_DFF_P_",
  "u_syndrome.accumulator[0][0]$_DFFE_PP_",
  "u_syndrome.accumulator[0][105]$_DFFE_PP_",
  "u_syndrome.accumulator[0][113]$_DFFE_PP_",
  "u_syndrome.accumulator[0][127]$_DFFE_PP_",
  "u_syndrome.accumulator[0][133]$_DFFE_PP_",
  "u_syndrome.accumulator[0][137]$_DFFE_PP_",
  "u_syndrome.accumulator[0][157]$_DFFE_PP_",
  "u_syndrome.accumulator[0][165]$_DFFE_PP_",
  "u_syndrome.accumulator[0][167]$_DFFE_PP_",
  "u_syndrome.accumulator[0][17]$_DFFE_PP_",
  "u_syndrome.accumulator[0][203]$_DFFE_PP_",
  "u_syndrome.accumulator[0][207]$_DFFE_PP_",
  "u_syndrome.accumulator[0][231]$_DFFE_PP_",
  "u_syndrome.accumulator[0][244]$_DFFE_PP_",
  "u_syndrome.accumulator[0][247]$_DFFE_PP_",
  "u_syndrome.accumulator[0][252]$_DFFE_PP_",
  "u_syndrome.accumulator[0][259]$_DFFE_PP_",
  "u_syndrome.accumulator[0][25]$_DFFE_PP_",
  "u_syndrome.accumulator[0][260]$_DFFE_PP_",
  "u_syndrome.accumulator[0][268]$_DFFE_PP_",
  "u_syndrome.accumulator[0][273]$_DFFE_PP_",
  "u_syndrome.accumulator[0][288]$_DFFE_PP_",
  "u_syndrome.accumulator[0][299]$_DFFE_PP_",
  "u_syndrome.accumulator[0][51]$_DFFE_PP_",
  "u_syndrome.accumulator[0][57]$_DFFE_PP_",
  "u_syndrome.accumulator[0][59]$_DFFE_PP_",
  "u_syndrome.accumulator[0][81]$_DFFE_PP_",
  "u_syndrome.accumulator[0][92]$_DFFE_PP_",
  "u_syndrome.accumulator[0][93]$_DFFE_PP_",
  "u_syndrome.accumulator[0][96]$_DFFE_PP_",
  "u_syndrome.accumulator[1][104]$_DFFE_PP_",
  "u_syndrome.accumulator[1][113]$_DFFE_PP_",
  "u_syndrome.accumulator[1][114]$_DFFE_PP_",
  "u_syndrome.accumulator[1][116]$_DFFE_PP_",
  "u_syndrome.accumulator[1][120]$_DFFE_PP_",
  "u_syndrome.accumulator[1][121]$_DFFE_PP_",
  "u_syndrome.accumulator[1][125]$_DFFE_PP_",
  "u_syndrome.accumulator[1][128]$_DFFE_PP_",
  "u_syndrome.accumulator[1][129]$_DFFE_PP_",
  "u_syndrome.accumulator[1][135]$_DFFE_PP_",
  "u_syndrome.accumulator[1][13]$_DFFE_PP_",
  "u_syndrome.accumulator[1][154]$_DFFE_PP_",
  "u_syndrome.accumulator[1][161]$_DFFE_PP_",
  "u_syndrome.accumulator[1][165]$_DFFE_PP_",
  "u_syndrome.accumulator[1][166]$_DFFE_PP_",
  "u_syndrome.accumulator[1][169]$_DFFE_PP_",
  "u_syndrome.accumulator[1][176]$_DFFE_PP_",
  "u_syndrome.accumulator[1][180]$_DFFE_PP_",
  "u_syndrome.accumulator[1][183]$_DFFE_PP_",
  "u_syndrome.accumulator[1][184]$_DFFE_PP_",
  "u_syndrome.accumulator[1][188]$_DFFE_PP_",
  "u_syndrome.accumulator[1][210]$_DFFE_PP_",
  "u_syndrome.accumulator[1][244]$_DFFE_PP_",
  "u_syndrome.accumulator[1][250]$_DFFE_PP_",
  "u_syndrome.accumulator[1][25]$_DFFE_PP_",
  "u_syndrome.accumulator[1][265]$_DFFE_PP_",
  "u_syndrome.accumulator[1][283]$_DFFE_PP_",
  "u_syndrome.accumulator[1][295]$_DFFE_PP_",
  "u_syndrome.accumulator[1][299]$_DFFE_PP_",
  "u_syndrome.accumulator[1][29]$_DFFE_PP_",
  "u_syndrome.accumulator[1][30]$_DFFE_PP_",
  "u_syndrome.accumulator[1][31]$_DFFE_PP_",
  "u_syndrome.accumulator[1][38]$_DFFE_PP_",
  "u_syndrome.accumulator[1][45]$_DFFE_PP_",
  "u_syndrome.accumulator[1][46]$_DFFE_PP_",
  "u_syndrome.accumulator[1][47]$_DFFE_PP_",
  "u_syndrome.accumulator[1][5]$_DFFE_PP_",
  "u_syndrome.accumulator[1][66]$_DFFE_PP_",
  "u_syndrome.accumulator[1][70]$_DFFE_PP_",
  "u_syndrome.accumulator[1][72]$_DFFE_PP_",
  "u_syndrome.accumulator[1][79]$_DFFE_PP_",
  "u_syndrome.accumulator[1][81]$_DFFE_PP_",
  "u_syndrome.accumulator[1][89]$_DFFE_PP_",
  "u_syndrome.accumulator[1][98]$_DFFE_PP_",
  "u_syndrome.codeword_segment[0][0]$_DFFE_PP_",
  "u_syndrome.head[11]$_DFF_P_",
  "u_syndrome.head[126]$_DFF_P_",
  "u_syndrome.head[129]$_DFF_P_",
  "u_syndrome.head[12]$_DFF_P_",
  "u_syndrome.head[138]$_DFF_P_",
  "u_syndrome.head[141]$_DFF_P_",
  "u_syndrome.head[142]$_DFF_P_",
  "u_syndrome.head[15]$_DFF_P_",
  "u_syndrome.head[160]$_DFF_P_",
  "u_syndrome.head[162]$_DFF_P_",
  "u_syndrome.head[164]$_DFF_P_",
  "u_syndrome.head[165]$_DFF_P_",
  "u_syndrome.head[174]$_DFF_P_",
  "u_syndrome.head[187]$_DFF_P_",
  "u_syndrome.head[188]$_DFF_P_",
  "u_syndrome.head[189]$_DFF_P_",
  "u_syndrome.head[191]$_DFF_P_",
  "u_syndrome.head[198]$_DFF_P_",
  "u_syndrome.head[200]$_DFF_P_",
  "u_syndrome.head[206]$_DFF_P_",
  "u_syndrome.head[208]$_DFF_P_",
  "u_syndrome.head[212]$_DFF_P_",
  "u_syndrome.head[213]$_DFF_P_",
  "u_syndrome.head[218]$_DFF_P_",
  "u_syndrome.head[219]$_DFF_P_",
  "u_syndrome.head[221]$_DFF_P_",
  "u_syndrome.head[222]$_DFF_P_",
  "u_syndrome.head[223]$_DFF_P_",
  "u_syndrome.head[227]$_DFF_P_",
  "u_syndrome.head[228]$_DFF_P_",
  "u_syndrome.head[22]$_DFF_P_",
  "u_syndrome.head[230]$_DFF_P_",
  "u_syndrome.head[231]$_DFF_P_",
  "u_syndrome.head[233]$_DFF_P_",
  "u_syndrome.head[235]$_DFF_P_",
  "u_syndrome.head[237]$_DFF_P_",
  "u_syndrome.head[238]$_DFF_P_",
  "u_syndrome.head[239]$_DFF_P_",
  "u_syndrome.head[242]$_DFF_P_",
  "u_syndrome.head[245]$_DFF_P_",
  "u_syndrome.head[251]$_DFF_P_",
  "u_syndrome.head[257]$_DFF_P_",
  "u_syndrome.head[261]$_DFF_P_",
  "u_syndrome.head[263]$_DFF_P_",
  "u_syndrome.head[264]$_DFF_P_",
  "u_syndrome.head[26]$_DFF_P_",
  "u_syndrome.head[277]$_DFF_P_",
  "u_syndrome.head[279]$_DFF_P_",
  "u_syndrome.head[27]$_DFF_P_",
  "u_syndrome.head[281]$_DFF_P_",
  "u_syndrome.head[286]$_DFF_P_",
  "u_syndrome.head[287]$_DFF_P_",
  "u_syndrome.head[288]$_DFF_P_",
  "u_syndrome.head[292]$_DFF_P_",
  "u_syndrome.head[297]$_DFF_P_",
  "u_syndrome.head[299]$_DFF_P_",
  "u_syndrome.head[303]$_DFF_P_",
  "u_syndrome.head[305]$_DFF_P_",
  "u_syndrome.head[30]$_DFF_P_",
  "u_syndrome.head[32]$_DFF_P_",
  "u_syndrome.head[33]$_DFF_P_",
  "u_syndrome.head[36]$_DFF_P_",
  "u_syndrome.head[39]$_DFF_P_",
  "u_syndrome.head[40]$_DFF_P_",
  "u_syndrome.head[41]$_DFF_P_",
  "u_syndrome.head[46]$_DFF_P_",
  "u_syndrome.head[65]$_DFF_P_",
  "u_syndrome.head[66]$_DFF_P_",
  "u_syndrome.head[75]$_DFF_P_",
  "u_syndrome.head[8]$_DFF_P_",
  "u_syndrome.in_progress[1]$_SDFFE_PP0P_",
  "u_syndrome.order[4][0]$_DFFE_PP_",
  "u_syndrome.order_read[2]$_SDFFE_PP0P_",
  "u_syndrome.write_pointer[0][6]$_DFFE_PP_",
  "u_syndrome.write_pointer[1][0]$_DFFE_PP_",
  "u_syndrome.write_pointer[1][2]$_DFFE_PP_",
  # reconnected: read tail_valid, joined to another input of its term
  "_140142_",
]
