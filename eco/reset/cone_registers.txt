# Every register of u_chien.eval_numerator and u_syndrome.accumulator, the XOR networks whose next state the
# sign-off's equivalence check leaves undecided when synthesis factors them anew (46 of them in release 1.1).
# make cone-points requires every register that a run's equiv check leaves open to be named here, and make
# cone-proof proves each one. Written from the copy's synthesis by:
#   grep -o '\\u_\(syndrome.accumulator\|chien.eval_numerator\)\[[^$]*' build/reset/synth/materon_pcs.v | sed 's/^.//' | sort -u
u_chien.eval_numerator[0][0]
u_chien.eval_numerator[0][1]
u_chien.eval_numerator[0][2]
u_chien.eval_numerator[0][3]
u_chien.eval_numerator[0][4]
u_chien.eval_numerator[0][5]
u_chien.eval_numerator[0][6]
u_chien.eval_numerator[0][7]
u_chien.eval_numerator[0][8]
u_chien.eval_numerator[0][9]
u_chien.eval_numerator[10][0]
u_chien.eval_numerator[10][1]
u_chien.eval_numerator[10][2]
u_chien.eval_numerator[10][3]
u_chien.eval_numerator[10][4]
u_chien.eval_numerator[10][5]
u_chien.eval_numerator[10][6]
u_chien.eval_numerator[10][7]
u_chien.eval_numerator[10][8]
u_chien.eval_numerator[10][9]
u_chien.eval_numerator[11][0]
u_chien.eval_numerator[11][1]
u_chien.eval_numerator[11][2]
u_chien.eval_numerator[11][3]
u_chien.eval_numerator[11][4]
u_chien.eval_numerator[11][5]
u_chien.eval_numerator[11][6]
u_chien.eval_numerator[11][7]
u_chien.eval_numerator[11][8]
u_chien.eval_numerator[11][9]
u_chien.eval_numerator[1][0]
u_chien.eval_numerator[1][1]
u_chien.eval_numerator[1][2]
u_chien.eval_numerator[1][3]
u_chien.eval_numerator[1][4]
u_chien.eval_numerator[1][5]
u_chien.eval_numerator[1][6]
u_chien.eval_numerator[1][7]
u_chien.eval_numerator[1][8]
u_chien.eval_numerator[1][9]
u_chien.eval_numerator[2][0]
u_chien.eval_numerator[2][1]
u_chien.eval_numerator[2][2]
u_chien.eval_numerator[2][3]
u_chien.eval_numerator[2][4]
u_chien.eval_numerator[2][5]
u_chien.eval_numerator[2][6]
u_chien.eval_numerator[2][7]
u_chien.eval_numerator[2][8]
u_chien.eval_numerator[2][9]
u_chien.eval_numerator[3][0]
u_chien.eval_numerator[3][1]
u_chien.eval_numerator[3][2]
u_chien.eval_numerator[3][3]
u_chien.eval_numerator[3][4]
u_chien.eval_numerator[3][5]
u_chien.eval_numerator[3][6]
u_chien.eval_numerator[3][7]
u_chien.eval_numerator[3][8]
u_chien.eval_numerator[3][9]
u_chien.eval_numerator[4][0]
u_chien.eval_numerator[4][1]
u_chien.eval_numerator[4][2]
u_chien.eval_numerator[4][3]
u_chien.eval_numerator[4][4]
u_chien.eval_numerator[4][5]
u_chien.eval_numerator[4][6]
u_chien.eval_numerator[4][7]
u_chien.eval_numerator[4][8]
u_chien.eval_numerator[4][9]
u_chien.eval_numerator[5][0]
u_chien.eval_numerator[5][1]
u_chien.eval_numerator[5][2]
u_chien.eval_numerator[5][3]
u_chien.eval_numerator[5][4]
u_chien.eval_numerator[5][5]
u_chien.eval_numerator[5][6]
u_chien.eval_numerator[5][7]
u_chien.eval_numerator[5][8]
u_chien.eval_numerator[5][9]
u_chien.eval_numerator[6][0]
u_chien.eval_numerator[6][1]
u_chien.eval_numerator[6][2]
u_chien.eval_numerator[6][3]
u_chien.eval_numerator[6][4]
u_chien.eval_numerator[6][5]
u_chien.eval_numerator[6][6]
u_chien.eval_numerator[6][7]
u_chien.eval_numerator[6][8]
u_chien.eval_numerator[6][9]
u_chien.eval_numerator[7][0]
u_chien.eval_numerator[7][1]
u_chien.eval_numerator[7][2]
u_chien.eval_numerator[7][3]
u_chien.eval_numerator[7][4]
u_chien.eval_numerator[7][5]
u_chien.eval_numerator[7][6]
u_chien.eval_numerator[7][7]
u_chien.eval_numerator[7][8]
u_chien.eval_numerator[7][9]
u_chien.eval_numerator[8][0]
u_chien.eval_numerator[8][1]
u_chien.eval_numerator[8][2]
u_chien.eval_numerator[8][3]
u_chien.eval_numerator[8][4]
u_chien.eval_numerator[8][5]
u_chien.eval_numerator[8][6]
u_chien.eval_numerator[8][7]
u_chien.eval_numerator[8][8]
u_chien.eval_numerator[8][9]
u_chien.eval_numerator[9][0]
u_chien.eval_numerator[9][1]
u_chien.eval_numerator[9][2]
u_chien.eval_numerator[9][3]
u_chien.eval_numerator[9][4]
u_chien.eval_numerator[9][5]
u_chien.eval_numerator[9][6]
u_chien.eval_numerator[9][7]
u_chien.eval_numerator[9][8]
u_chien.eval_numerator[9][9]
u_syndrome.accumulator[0][0]
u_syndrome.accumulator[0][100]
u_syndrome.accumulator[0][101]
u_syndrome.accumulator[0][102]
u_syndrome.accumulator[0][103]
u_syndrome.accumulator[0][104]
u_syndrome.accumulator[0][105]
u_syndrome.accumulator[0][106]
u_syndrome.accumulator[0][107]
u_syndrome.accumulator[0][108]
u_syndrome.accumulator[0][109]
u_syndrome.accumulator[0][10]
u_syndrome.accumulator[0][110]
u_syndrome.accumulator[0][111]
u_syndrome.accumulator[0][112]
u_syndrome.accumulator[0][113]
u_syndrome.accumulator[0][114]
u_syndrome.accumulator[0][115]
u_syndrome.accumulator[0][116]
u_syndrome.accumulator[0][117]
u_syndrome.accumulator[0][118]
u_syndrome.accumulator[0][119]
u_syndrome.accumulator[0][11]
u_syndrome.accumulator[0][120]
u_syndrome.accumulator[0][121]
u_syndrome.accumulator[0][122]
u_syndrome.accumulator[0][123]
u_syndrome.accumulator[0][124]
u_syndrome.accumulator[0][125]
u_syndrome.accumulator[0][126]
u_syndrome.accumulator[0][127]
u_syndrome.accumulator[0][128]
u_syndrome.accumulator[0][129]
u_syndrome.accumulator[0][12]
u_syndrome.accumulator[0][130]
u_syndrome.accumulator[0][131]
u_syndrome.accumulator[0][132]
u_syndrome.accumulator[0][133]
u_syndrome.accumulator[0][134]
u_syndrome.accumulator[0][135]
u_syndrome.accumulator[0][136]
u_syndrome.accumulator[0][137]
u_syndrome.accumulator[0][138]
u_syndrome.accumulator[0][139]
u_syndrome.accumulator[0][13]
u_syndrome.accumulator[0][140]
u_syndrome.accumulator[0][141]
u_syndrome.accumulator[0][142]
u_syndrome.accumulator[0][143]
u_syndrome.accumulator[0][144]
u_syndrome.accumulator[0][145]
u_syndrome.accumulator[0][146]
u_syndrome.accumulator[0][147]
u_syndrome.accumulator[0][148]
u_syndrome.accumulator[0][149]
u_syndrome.accumulator[0][14]
u_syndrome.accumulator[0][150]
u_syndrome.accumulator[0][151]
u_syndrome.accumulator[0][152]
u_syndrome.accumulator[0][153]
u_syndrome.accumulator[0][154]
u_syndrome.accumulator[0][155]
u_syndrome.accumulator[0][156]
u_syndrome.accumulator[0][157]
u_syndrome.accumulator[0][158]
u_syndrome.accumulator[0][159]
u_syndrome.accumulator[0][15]
u_syndrome.accumulator[0][160]
u_syndrome.accumulator[0][161]
u_syndrome.accumulator[0][162]
u_syndrome.accumulator[0][163]
u_syndrome.accumulator[0][164]
u_syndrome.accumulator[0][165]
u_syndrome.accumulator[0][166]
u_syndrome.accumulator[0][167]
u_syndrome.accumulator[0][168]
u_syndrome.accumulator[0][169]
u_syndrome.accumulator[0][16]
u_syndrome.accumulator[0][170]
u_syndrome.accumulator[0][171]
u_syndrome.accumulator[0][172]
u_syndrome.accumulator[0][173]
u_syndrome.accumulator[0][174]
u_syndrome.accumulator[0][175]
u_syndrome.accumulator[0][176]
u_syndrome.accumulator[0][177]
u_syndrome.accumulator[0][178]
u_syndrome.accumulator[0][179]
u_syndrome.accumulator[0][17]
u_syndrome.accumulator[0][180]
u_syndrome.accumulator[0][181]
u_syndrome.accumulator[0][182]
u_syndrome.accumulator[0][183]
u_syndrome.accumulator[0][184]
u_syndrome.accumulator[0][185]
u_syndrome.accumulator[0][186]
u_syndrome.accumulator[0][187]
u_syndrome.accumulator[0][188]
u_syndrome.accumulator[0][189]
u_syndrome.accumulator[0][18]
u_syndrome.accumulator[0][190]
u_syndrome.accumulator[0][191]
u_syndrome.accumulator[0][192]
u_syndrome.accumulator[0][193]
u_syndrome.accumulator[0][194]
u_syndrome.accumulator[0][195]
u_syndrome.accumulator[0][196]
u_syndrome.accumulator[0][197]
u_syndrome.accumulator[0][198]
u_syndrome.accumulator[0][199]
u_syndrome.accumulator[0][19]
u_syndrome.accumulator[0][1]
u_syndrome.accumulator[0][200]
u_syndrome.accumulator[0][201]
u_syndrome.accumulator[0][202]
u_syndrome.accumulator[0][203]
u_syndrome.accumulator[0][204]
u_syndrome.accumulator[0][205]
u_syndrome.accumulator[0][206]
u_syndrome.accumulator[0][207]
u_syndrome.accumulator[0][208]
u_syndrome.accumulator[0][209]
u_syndrome.accumulator[0][20]
u_syndrome.accumulator[0][210]
u_syndrome.accumulator[0][211]
u_syndrome.accumulator[0][212]
u_syndrome.accumulator[0][213]
u_syndrome.accumulator[0][214]
u_syndrome.accumulator[0][215]
u_syndrome.accumulator[0][216]
u_syndrome.accumulator[0][217]
u_syndrome.accumulator[0][218]
u_syndrome.accumulator[0][219]
u_syndrome.accumulator[0][21]
u_syndrome.accumulator[0][220]
u_syndrome.accumulator[0][221]
u_syndrome.accumulator[0][222]
u_syndrome.accumulator[0][223]
u_syndrome.accumulator[0][224]
u_syndrome.accumulator[0][225]
u_syndrome.accumulator[0][226]
u_syndrome.accumulator[0][227]
u_syndrome.accumulator[0][228]
u_syndrome.accumulator[0][229]
u_syndrome.accumulator[0][22]
u_syndrome.accumulator[0][230]
u_syndrome.accumulator[0][231]
u_syndrome.accumulator[0][232]
u_syndrome.accumulator[0][233]
u_syndrome.accumulator[0][234]
u_syndrome.accumulator[0][235]
u_syndrome.accumulator[0][236]
u_syndrome.accumulator[0][237]
u_syndrome.accumulator[0][238]
u_syndrome.accumulator[0][239]
u_syndrome.accumulator[0][23]
u_syndrome.accumulator[0][240]
u_syndrome.accumulator[0][241]
u_syndrome.accumulator[0][242]
u_syndrome.accumulator[0][243]
u_syndrome.accumulator[0][244]
u_syndrome.accumulator[0][245]
u_syndrome.accumulator[0][246]
u_syndrome.accumulator[0][247]
u_syndrome.accumulator[0][248]
u_syndrome.accumulator[0][249]
u_syndrome.accumulator[0][24]
u_syndrome.accumulator[0][250]
u_syndrome.accumulator[0][251]
u_syndrome.accumulator[0][252]
u_syndrome.accumulator[0][253]
u_syndrome.accumulator[0][254]
u_syndrome.accumulator[0][255]
u_syndrome.accumulator[0][256]
u_syndrome.accumulator[0][257]
u_syndrome.accumulator[0][258]
u_syndrome.accumulator[0][259]
u_syndrome.accumulator[0][25]
u_syndrome.accumulator[0][260]
u_syndrome.accumulator[0][261]
u_syndrome.accumulator[0][262]
u_syndrome.accumulator[0][263]
u_syndrome.accumulator[0][264]
u_syndrome.accumulator[0][265]
u_syndrome.accumulator[0][266]
u_syndrome.accumulator[0][267]
u_syndrome.accumulator[0][268]
u_syndrome.accumulator[0][269]
u_syndrome.accumulator[0][26]
u_syndrome.accumulator[0][270]
u_syndrome.accumulator[0][271]
u_syndrome.accumulator[0][272]
u_syndrome.accumulator[0][273]
u_syndrome.accumulator[0][274]
u_syndrome.accumulator[0][275]
u_syndrome.accumulator[0][276]
u_syndrome.accumulator[0][277]
u_syndrome.accumulator[0][278]
u_syndrome.accumulator[0][279]
u_syndrome.accumulator[0][27]
u_syndrome.accumulator[0][280]
u_syndrome.accumulator[0][281]
u_syndrome.accumulator[0][282]
u_syndrome.accumulator[0][283]
u_syndrome.accumulator[0][284]
u_syndrome.accumulator[0][285]
u_syndrome.accumulator[0][286]
u_syndrome.accumulator[0][287]
u_syndrome.accumulator[0][288]
u_syndrome.accumulator[0][289]
u_syndrome.accumulator[0][28]
u_syndrome.accumulator[0][290]
u_syndrome.accumulator[0][291]
u_syndrome.accumulator[0][292]
u_syndrome.accumulator[0][293]
u_syndrome.accumulator[0][294]
u_syndrome.accumulator[0][295]
u_syndrome.accumulator[0][296]
u_syndrome.accumulator[0][297]
u_syndrome.accumulator[0][298]
u_syndrome.accumulator[0][299]
u_syndrome.accumulator[0][29]
u_syndrome.accumulator[0][2]
u_syndrome.accumulator[0][30]
u_syndrome.accumulator[0][31]
u_syndrome.accumulator[0][32]
u_syndrome.accumulator[0][33]
u_syndrome.accumulator[0][34]
u_syndrome.accumulator[0][35]
u_syndrome.accumulator[0][36]
u_syndrome.accumulator[0][37]
u_syndrome.accumulator[0][38]
u_syndrome.accumulator[0][39]
u_syndrome.accumulator[0][3]
u_syndrome.accumulator[0][40]
u_syndrome.accumulator[0][41]
u_syndrome.accumulator[0][42]
u_syndrome.accumulator[0][43]
u_syndrome.accumulator[0][44]
u_syndrome.accumulator[0][45]
u_syndrome.accumulator[0][46]
u_syndrome.accumulator[0][47]
u_syndrome.accumulator[0][48]
u_syndrome.accumulator[0][49]
u_syndrome.accumulator[0][4]
u_syndrome.accumulator[0][50]
u_syndrome.accumulator[0][51]
u_syndrome.accumulator[0][52]
u_syndrome.accumulator[0][53]
u_syndrome.accumulator[0][54]
u_syndrome.accumulator[0][55]
u_syndrome.accumulator[0][56]
u_syndrome.accumulator[0][57]
u_syndrome.accumulator[0][58]
u_syndrome.accumulator[0][59]
u_syndrome.accumulator[0][5]
u_syndrome.accumulator[0][60]
u_syndrome.accumulator[0][61]
u_syndrome.accumulator[0][62]
u_syndrome.accumulator[0][63]
u_syndrome.accumulator[0][64]
u_syndrome.accumulator[0][65]
u_syndrome.accumulator[0][66]
u_syndrome.accumulator[0][67]
u_syndrome.accumulator[0][68]
u_syndrome.accumulator[0][69]
u_syndrome.accumulator[0][6]
u_syndrome.accumulator[0][70]
u_syndrome.accumulator[0][71]
u_syndrome.accumulator[0][72]
u_syndrome.accumulator[0][73]
u_syndrome.accumulator[0][74]
u_syndrome.accumulator[0][75]
u_syndrome.accumulator[0][76]
u_syndrome.accumulator[0][77]
u_syndrome.accumulator[0][78]
u_syndrome.accumulator[0][79]
u_syndrome.accumulator[0][7]
u_syndrome.accumulator[0][80]
u_syndrome.accumulator[0][81]
u_syndrome.accumulator[0][82]
u_syndrome.accumulator[0][83]
u_syndrome.accumulator[0][84]
u_syndrome.accumulator[0][85]
u_syndrome.accumulator[0][86]
u_syndrome.accumulator[0][87]
u_syndrome.accumulator[0][88]
u_syndrome.accumulator[0][89]
u_syndrome.accumulator[0][8]
u_syndrome.accumulator[0][90]
u_syndrome.accumulator[0][91]
u_syndrome.accumulator[0][92]
u_syndrome.accumulator[0][93]
u_syndrome.accumulator[0][94]
u_syndrome.accumulator[0][95]
u_syndrome.accumulator[0][96]
u_syndrome.accumulator[0][97]
u_syndrome.accumulator[0][98]
u_syndrome.accumulator[0][99]
u_syndrome.accumulator[0][9]
u_syndrome.accumulator[1][0]
u_syndrome.accumulator[1][100]
u_syndrome.accumulator[1][101]
u_syndrome.accumulator[1][102]
u_syndrome.accumulator[1][103]
u_syndrome.accumulator[1][104]
u_syndrome.accumulator[1][105]
u_syndrome.accumulator[1][106]
u_syndrome.accumulator[1][107]
u_syndrome.accumulator[1][108]
u_syndrome.accumulator[1][109]
u_syndrome.accumulator[1][10]
u_syndrome.accumulator[1][110]
u_syndrome.accumulator[1][111]
u_syndrome.accumulator[1][112]
u_syndrome.accumulator[1][113]
u_syndrome.accumulator[1][114]
u_syndrome.accumulator[1][115]
u_syndrome.accumulator[1][116]
u_syndrome.accumulator[1][117]
u_syndrome.accumulator[1][118]
u_syndrome.accumulator[1][119]
u_syndrome.accumulator[1][11]
u_syndrome.accumulator[1][120]
u_syndrome.accumulator[1][121]
u_syndrome.accumulator[1][122]
u_syndrome.accumulator[1][123]
u_syndrome.accumulator[1][124]
u_syndrome.accumulator[1][125]
u_syndrome.accumulator[1][126]
u_syndrome.accumulator[1][127]
u_syndrome.accumulator[1][128]
u_syndrome.accumulator[1][129]
u_syndrome.accumulator[1][12]
u_syndrome.accumulator[1][130]
u_syndrome.accumulator[1][131]
u_syndrome.accumulator[1][132]
u_syndrome.accumulator[1][133]
u_syndrome.accumulator[1][134]
u_syndrome.accumulator[1][135]
u_syndrome.accumulator[1][136]
u_syndrome.accumulator[1][137]
u_syndrome.accumulator[1][138]
u_syndrome.accumulator[1][139]
u_syndrome.accumulator[1][13]
u_syndrome.accumulator[1][140]
u_syndrome.accumulator[1][141]
u_syndrome.accumulator[1][142]
u_syndrome.accumulator[1][143]
u_syndrome.accumulator[1][144]
u_syndrome.accumulator[1][145]
u_syndrome.accumulator[1][146]
u_syndrome.accumulator[1][147]
u_syndrome.accumulator[1][148]
u_syndrome.accumulator[1][149]
u_syndrome.accumulator[1][14]
u_syndrome.accumulator[1][150]
u_syndrome.accumulator[1][151]
u_syndrome.accumulator[1][152]
u_syndrome.accumulator[1][153]
u_syndrome.accumulator[1][154]
u_syndrome.accumulator[1][155]
u_syndrome.accumulator[1][156]
u_syndrome.accumulator[1][157]
u_syndrome.accumulator[1][158]
u_syndrome.accumulator[1][159]
u_syndrome.accumulator[1][15]
u_syndrome.accumulator[1][160]
u_syndrome.accumulator[1][161]
u_syndrome.accumulator[1][162]
u_syndrome.accumulator[1][163]
u_syndrome.accumulator[1][164]
u_syndrome.accumulator[1][165]
u_syndrome.accumulator[1][166]
u_syndrome.accumulator[1][167]
u_syndrome.accumulator[1][168]
u_syndrome.accumulator[1][169]
u_syndrome.accumulator[1][16]
u_syndrome.accumulator[1][170]
u_syndrome.accumulator[1][171]
u_syndrome.accumulator[1][172]
u_syndrome.accumulator[1][173]
u_syndrome.accumulator[1][174]
u_syndrome.accumulator[1][175]
u_syndrome.accumulator[1][176]
u_syndrome.accumulator[1][177]
u_syndrome.accumulator[1][178]
u_syndrome.accumulator[1][179]
u_syndrome.accumulator[1][17]
u_syndrome.accumulator[1][180]
u_syndrome.accumulator[1][181]
u_syndrome.accumulator[1][182]
u_syndrome.accumulator[1][183]
u_syndrome.accumulator[1][184]
u_syndrome.accumulator[1][185]
u_syndrome.accumulator[1][186]
u_syndrome.accumulator[1][187]
u_syndrome.accumulator[1][188]
u_syndrome.accumulator[1][189]
u_syndrome.accumulator[1][18]
u_syndrome.accumulator[1][190]
u_syndrome.accumulator[1][191]
u_syndrome.accumulator[1][192]
u_syndrome.accumulator[1][193]
u_syndrome.accumulator[1][194]
u_syndrome.accumulator[1][195]
u_syndrome.accumulator[1][196]
u_syndrome.accumulator[1][197]
u_syndrome.accumulator[1][198]
u_syndrome.accumulator[1][199]
u_syndrome.accumulator[1][19]
u_syndrome.accumulator[1][1]
u_syndrome.accumulator[1][200]
u_syndrome.accumulator[1][201]
u_syndrome.accumulator[1][202]
u_syndrome.accumulator[1][203]
u_syndrome.accumulator[1][204]
u_syndrome.accumulator[1][205]
u_syndrome.accumulator[1][206]
u_syndrome.accumulator[1][207]
u_syndrome.accumulator[1][208]
u_syndrome.accumulator[1][209]
u_syndrome.accumulator[1][20]
u_syndrome.accumulator[1][210]
u_syndrome.accumulator[1][211]
u_syndrome.accumulator[1][212]
u_syndrome.accumulator[1][213]
u_syndrome.accumulator[1][214]
u_syndrome.accumulator[1][215]
u_syndrome.accumulator[1][216]
u_syndrome.accumulator[1][217]
u_syndrome.accumulator[1][218]
u_syndrome.accumulator[1][219]
u_syndrome.accumulator[1][21]
u_syndrome.accumulator[1][220]
u_syndrome.accumulator[1][221]
u_syndrome.accumulator[1][222]
u_syndrome.accumulator[1][223]
u_syndrome.accumulator[1][224]
u_syndrome.accumulator[1][225]
u_syndrome.accumulator[1][226]
u_syndrome.accumulator[1][227]
u_syndrome.accumulator[1][228]
u_syndrome.accumulator[1][229]
u_syndrome.accumulator[1][22]
u_syndrome.accumulator[1][230]
u_syndrome.accumulator[1][231]
u_syndrome.accumulator[1][232]
u_syndrome.accumulator[1][233]
u_syndrome.accumulator[1][234]
u_syndrome.accumulator[1][235]
u_syndrome.accumulator[1][236]
u_syndrome.accumulator[1][237]
u_syndrome.accumulator[1][238]
u_syndrome.accumulator[1][239]
u_syndrome.accumulator[1][23]
u_syndrome.accumulator[1][240]
u_syndrome.accumulator[1][241]
u_syndrome.accumulator[1][242]
u_syndrome.accumulator[1][243]
u_syndrome.accumulator[1][244]
u_syndrome.accumulator[1][245]
u_syndrome.accumulator[1][246]
u_syndrome.accumulator[1][247]
u_syndrome.accumulator[1][248]
u_syndrome.accumulator[1][249]
u_syndrome.accumulator[1][24]
u_syndrome.accumulator[1][250]
u_syndrome.accumulator[1][251]
u_syndrome.accumulator[1][252]
u_syndrome.accumulator[1][253]
u_syndrome.accumulator[1][254]
u_syndrome.accumulator[1][255]
u_syndrome.accumulator[1][256]
u_syndrome.accumulator[1][257]
u_syndrome.accumulator[1][258]
u_syndrome.accumulator[1][259]
u_syndrome.accumulator[1][25]
u_syndrome.accumulator[1][260]
u_syndrome.accumulator[1][261]
u_syndrome.accumulator[1][262]
u_syndrome.accumulator[1][263]
u_syndrome.accumulator[1][264]
u_syndrome.accumulator[1][265]
u_syndrome.accumulator[1][266]
u_syndrome.accumulator[1][267]
u_syndrome.accumulator[1][268]
u_syndrome.accumulator[1][269]
u_syndrome.accumulator[1][26]
u_syndrome.accumulator[1][270]
u_syndrome.accumulator[1][271]
u_syndrome.accumulator[1][272]
u_syndrome.accumulator[1][273]
u_syndrome.accumulator[1][274]
u_syndrome.accumulator[1][275]
u_syndrome.accumulator[1][276]
u_syndrome.accumulator[1][277]
u_syndrome.accumulator[1][278]
u_syndrome.accumulator[1][279]
u_syndrome.accumulator[1][27]
u_syndrome.accumulator[1][280]
u_syndrome.accumulator[1][281]
u_syndrome.accumulator[1][282]
u_syndrome.accumulator[1][283]
u_syndrome.accumulator[1][284]
u_syndrome.accumulator[1][285]
u_syndrome.accumulator[1][286]
u_syndrome.accumulator[1][287]
u_syndrome.accumulator[1][288]
u_syndrome.accumulator[1][289]
u_syndrome.accumulator[1][28]
u_syndrome.accumulator[1][290]
u_syndrome.accumulator[1][291]
u_syndrome.accumulator[1][292]
u_syndrome.accumulator[1][293]
u_syndrome.accumulator[1][294]
u_syndrome.accumulator[1][295]
u_syndrome.accumulator[1][296]
u_syndrome.accumulator[1][297]
u_syndrome.accumulator[1][298]
u_syndrome.accumulator[1][299]
u_syndrome.accumulator[1][29]
u_syndrome.accumulator[1][2]
u_syndrome.accumulator[1][30]
u_syndrome.accumulator[1][31]
u_syndrome.accumulator[1][32]
u_syndrome.accumulator[1][33]
u_syndrome.accumulator[1][34]
u_syndrome.accumulator[1][35]
u_syndrome.accumulator[1][36]
u_syndrome.accumulator[1][37]
u_syndrome.accumulator[1][38]
u_syndrome.accumulator[1][39]
u_syndrome.accumulator[1][3]
u_syndrome.accumulator[1][40]
u_syndrome.accumulator[1][41]
u_syndrome.accumulator[1][42]
u_syndrome.accumulator[1][43]
u_syndrome.accumulator[1][44]
u_syndrome.accumulator[1][45]
u_syndrome.accumulator[1][46]
u_syndrome.accumulator[1][47]
u_syndrome.accumulator[1][48]
u_syndrome.accumulator[1][49]
u_syndrome.accumulator[1][4]
u_syndrome.accumulator[1][50]
u_syndrome.accumulator[1][51]
u_syndrome.accumulator[1][52]
u_syndrome.accumulator[1][53]
u_syndrome.accumulator[1][54]
u_syndrome.accumulator[1][55]
u_syndrome.accumulator[1][56]
u_syndrome.accumulator[1][57]
u_syndrome.accumulator[1][58]
u_syndrome.accumulator[1][59]
u_syndrome.accumulator[1][5]
u_syndrome.accumulator[1][60]
u_syndrome.accumulator[1][61]
u_syndrome.accumulator[1][62]
u_syndrome.accumulator[1][63]
u_syndrome.accumulator[1][64]
u_syndrome.accumulator[1][65]
u_syndrome.accumulator[1][66]
u_syndrome.accumulator[1][67]
u_syndrome.accumulator[1][68]
u_syndrome.accumulator[1][69]
u_syndrome.accumulator[1][6]
u_syndrome.accumulator[1][70]
u_syndrome.accumulator[1][71]
u_syndrome.accumulator[1][72]
u_syndrome.accumulator[1][73]
u_syndrome.accumulator[1][74]
u_syndrome.accumulator[1][75]
u_syndrome.accumulator[1][76]
u_syndrome.accumulator[1][77]
u_syndrome.accumulator[1][78]
u_syndrome.accumulator[1][79]
u_syndrome.accumulator[1][7]
u_syndrome.accumulator[1][80]
u_syndrome.accumulator[1][81]
u_syndrome.accumulator[1][82]
u_syndrome.accumulator[1][83]
u_syndrome.accumulator[1][84]
u_syndrome.accumulator[1][85]
u_syndrome.accumulator[1][86]
u_syndrome.accumulator[1][87]
u_syndrome.accumulator[1][88]
u_syndrome.accumulator[1][89]
u_syndrome.accumulator[1][8]
u_syndrome.accumulator[1][90]
u_syndrome.accumulator[1][91]
u_syndrome.accumulator[1][92]
u_syndrome.accumulator[1][93]
u_syndrome.accumulator[1][94]
u_syndrome.accumulator[1][95]
u_syndrome.accumulator[1][96]
u_syndrome.accumulator[1][97]
u_syndrome.accumulator[1][98]
u_syndrome.accumulator[1][99]
u_syndrome.accumulator[1][9]
