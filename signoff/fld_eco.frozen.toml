# Written by eco/patch.py (make signoff/fld_eco.frozen.toml): the cells that the
# logic difference removes (633) and the flops that it adds (50).
[frozen]
except = [
  "_40334_",
  "_44745_",
  "_44747_",
  "_44758_",
  "_44759_",
  "_45582_",
  "_46889_",
  "_46890_",
  "_47077_",
  "_47078_",
  "_47086_",
  "_47087_",
  "_47088_",
  "_47090_",
  "_47107_",
  "_47109_",
  "_47111_",
  "_47113_",
  "_47114_",
  "_47118_",
  "_47119_",
  "_47120_",
  "_47123_",
  "_47124_",
  "_47131_",
  "_47132_",
  "_47139_",
  "_47140_",
  "_47145_",
  "_47149_",
  "_47150_",
  "_47152_",
  "_47153_",
  "_47154_",
  "_47156_",
  "_47157_",
  "_47158_",
  "_47162_",
  "_47163_",
  "_47165_",
  "_47167_",
  "_47168_",
  "_47200_",
  "_47201_",
  "_47203_",
  "_47204_",
  "_47206_",
  "_47208_",
  "_47211_",
  "_47215_",
  "_47303_",
  "_47318_",
  "_47319_",
  "_47320_",
  "_47322_",
  "_47326_",
  "_47330_",
  "_47335_",
  "_47336_",
  "_47338_",
  "_47347_",
  "_47348_",
  "_47353_",
  "_47354_",
  "_47355_",
  "_47358_",
  "_47366_",
  "_47367_",
  "_47372_",
  "_47373_",
  "_47374_",
  "_47375_",
  "_47378_",
  "_47379_",
  "_47380_",
  "_47381_",
  "_47382_",
  "_47383_",
  "_47386_",
  "_47389_",
  "_47391_",
  "_47396_",
  "_47397_",
  "_47398_",
  "_47400_",
  "_47403_",
  "_47404_",
  "_47405_",
  "_47406_",
  "_47409_",
  "_47410_",
  "_47411_",
  "_47412_",
  "_47413_",
  "_47414_",
  "_47417_",
  "_47418_",
  "_47419_",
  "_47420_",
  "_47423_",
  "_47424_",
  "_47425_",
  "_47427_",
  "_47430_",
  "_47437_",
  "_47438_",
  "_47439_",
  "_47440_",
  "_47441_",
  "_47444_",
  "_47445_",
  "_47448_",
  "_47451_",
  "_47452_",
  "_47453_",
  "_47456_",
  "_47457_",
  "_47458_",
  "_47459_",
  "_47460_",
  "_47461_",
  "_47462_",
  "_47463_",
  "_47464_",
  "_47465_",
  "_47469_",
  "_47470_",
  "_47471_",
  "_47472_",
  "_47473_",
  "_47474_",
  "_47475_",
  "_47476_",
  "_47477_",
  "_47478_",
  "_47479_",
  "_47480_",
  "_47481_",
  "_47482_",
  "_47483_",
  "_47484_",
  "_47485_",
  "_47486_",
  "_47487_",
  "_47488_",
  "_47489_",
  "_47490_",
  "_47492_",
  "_47493_",
  "_47562_",
  "_47563_",
  "_47564_",
  "_47565_",
  "_47566_",
  "_47567_",
  "_47568_",
  "_47569_",
  "_47570_",
  "_47571_",
  "_47581_",
  "_47582_",
  "_47583_",
  "_47584_",
  "_47585_",
  "_47586_",
  "_47587_",
  "_47588_",
  "_47589_",
  "_47590_",
  "_47591_",
  "_47592_",
  "_47594_",
  "_47595_",
  "_47596_",
  "_47598_",
  "_47600_",
  "_47601_",
  "_47603_",
  "_47604_",
  "_47605_",
  "_47606_",
  "_47607_",
  "_47608_",
  "_47609_",
  "_47610_",
  "_47612_",
  "_47613_",
  "_47614_",
  "_47615_",
  "_47616_",
  "_47617_",
  "_47618_",
  "_47619_",
  "_47620_",
  "_47621_",
  "_47622_",
  "_47623_",
  "_47624_",
  "_47625_",
  "_47626_",
  "_47627_",
  "_47629_",
  "_47630_",
  "_47631_",
  "_47632_",
  "_47633_",
  "_47634_",
  "_47635_",
  "_47636_",
  "_47639_",
  "_47642_",
  "_47643_",
  "_47644_",
  "_47645_",
  "_48441_",
  "_48451_",
  "_48457_",
  "_48459_",
  "_48460_",
  "_48467_",
  "_48474_",
  "_48475_",
  "_48476_",
  "_48477_",
  "_48478_",
  "_48479_",
  "_48480_",
  "_48481_",
  "_48482_",
  "_48483_",
  "_48484_",
  "_48485_",
  "_48486_",
  "_48487_",
  "_48488_",
  "_48489_",
  "_48490_",
  "_48491_",
  "_48492_",
  "_48493_",
  "_48494_",
  "_48495_",
  "_48496_",
  "_48497_",
  "_48498_",
  "_48499_",
  "_48500_",
  "_48501_",
  "_48502_",
  "_48503_",
  "_48504_",
  "_48505_",
  "_48506_",
  "_48507_",
  "_48508_",
  "_48509_",
  "_48510_",
  "_48511_",
  "_48512_",
  "_48513_",
  "_48514_",
  "_48515_",
  "_48516_",
  "_48517_",
  "_48518_",
  "_48519_",
  "_48520_",
  "_48521_",
  "_48522_",
  "_48523_",
  "_48524_",
  "_48525_",
  "_48526_",
  "_48527_",
  "_48528_",
  "_48529_",
  "_48530_",
  "_48531_",
  "_48532_",
  "_48533_",
  "_48534_",
  "_48535_",
  "_48536_",
  "_48537_",
  "_48538_",
  "_48539_",
  "_48540_",
  "_48541_",
  "_48542_",
  "_48543_",
  "_48562_",
  "_48563_",
  "_48564_",
  "_48565_",
  "_48566_",
  "_48567_",
  "_48568_",
  "_48569_",
  "_48571_",
  "_48572_",
  "_48573_",
  "_48574_",
  "_48575_",
  "_48576_",
  "_48577_",
  "_48578_",
  "_48579_",
  "_48580_",
  "_48581_",
  "_48582_",
  "_48583_",
  "_57186_",
  "_57187_",
  "_57188_",
  "_57189_",
  "_57190_",
  "_57191_",
  "_57192_",
  "_57193_",
  "_57194_",
  "_57195_",
  "_57196_",
  "_57197_",
  "_57198_",
  "_57199_",
  "_57200_",
  "_57201_",
  "_57202_",
  "_57203_",
  "_57204_",
  "_57205_",
  "_57206_",
  "_57207_",
  "_57208_",
  "_57209_",
  "_57210_",
  "_57211_",
  "_57212_",
  "_57213_",
  "_57214_",
  "_57215_",
  "_57216_",
  "_57217_",
  "_57218_",
  "_57219_",
  "_57220_",
  "_57221_",
  "_57222_",
  "_57223_",
  "_57224_",
  "_57225_",
  "_57226_",
  "_57227_",
  "_57228_",
  "_57229_",
  "_57230_",
  "_57231_",
  "_57232_",
  "_57233_",
  "_57234_",
  "_57235_",
  "_57236_",
  "_57237_",
  "_57238_",
  "_57239_",
  "_57240_",
  "_57241_",
  "_57242_",
  "_57243_",
  "_57244_",
  "_57245_",
  "_57246_",
  "_57247_",
  "_57248_",
  "_57249_",
  "_57250_",
  "_57251_",
  "_57252_",
  "_57253_",
  "_57254_",
  "_57255_",
  "_57256_",
  "_57257_",
  "_57258_",
  "_57259_",
  "_57260_",
  "_57261_",
  "_57262_",
  "_57263_",
  "_57264_",
  "_57265_",
  "_57266_",
  "_57267_",
  "_57268_",
  "_57269_",
  "_57270_",
  "_57271_",
  "_57272_",
  "_57273_",
  "_57274_",
  "_57275_",
  "_57276_",
  "_57277_",
  "_57278_",
  "_57279_",
  "_57280_",
  "_57281_",
  "_57282_",
  "_57283_",
  "_57284_",
  "_57285_",
  "_57286_",
  "_57287_",
  "_57288_",
  "_57289_",
  "_57290_",
  "_57291_",
  "_57292_",
  "_57293_",
  "_57294_",
  "_57295_",
  "_57296_",
  "_57297_",
  "_57298_",
  "_57299_",
  "_57300_",
  "_57301_",
  "_57302_",
  "_57303_",
  "_57304_",
  "_57305_",
  "_57306_",
  "_57307_",
  "_57308_",
  "_57309_",
  "_57310_",
  "_57311_",
  "_57312_",
  "_57313_",
  "_57314_",
  "_57315_",
  "_57316_",
  "_57317_",
  "_57318_",
  "_57319_",
  "_57320_",
  "_57321_",
  "_57322_",
  "_57323_",
  "_57324_",
  "_57325_",
  "_57326_",
  "_57327_",
  "_57328_",
  "_57329_",
  "_57330_",
  "_57331_",
  "_57332_",
  "_57333_",
  "_57334_",
  "_57335_",
  "_57336_",
  "_57337_",
  "_57338_",
  "_57339_",
  "_57340_",
  "_57341_",
  "_57342_",
  "_57343_",
  "_57344_",
  "_57345_",
  "_57346_",
  "_57347_",
  "_57348_",
  "_57349_",
  "_57350_",
  "_57351_",
  "_57352_",
  "_57353_",
  "_57354_",
  "_57355_",
  "_57356_",
  "_57357_",
  "_57358_",
  "_57359_",
  "_57360_",
  "_57361_",
  "_57362_",
  "_57363_",
  "_57364_",
  "_57365_",
  "_57366_",
  "_57367_",
  "_57368_",
  "_57369_",
  "_57370_",
  "_57371_",
  "_57372_",
  "_57373_",
  "_57374_",
  "_57375_",
  "_57376_",
  "_57377_",
  "_57378_",
  "_57379_",
  "_57380_",
  "_57381_",
  "_57382_",
  "_57383_",
  "_57384_",
  "_60626_",
  "_60634_",
  "_60635_",
  "_60636_",
  "_60637_",
  "_60638_",
  "_60646_",
  "_60794_",
  "_60796_",
  "_60797_",
  "_60798_",
  "_60800_",
  "_60801_",
  "_60802_",
  "_60803_",
  "_60804_",
  "_60805_",
  "_60807_",
  "_60808_",
  "_60809_",
  "_60810_",
  "_60811_",
  "_60812_",
  "_60815_",
  "_60816_",
  "_60817_",
  "_60818_",
  "_60819_",
  "_60820_",
  "_60821_",
  "_60822_",
  "_60823_",
  "_60824_",
  "_60825_",
  "_60826_",
  "_60827_",
  "_60828_",
  "_60829_",
  "_60830_",
  "_60831_",
  "_60832_",
  "_60833_",
  "_60834_",
  "_60835_",
  "_60836_",
  "_60837_",
  "_60838_",
  "_60839_",
  "_60840_",
  "_60841_",
  "_60842_",
  "_60843_",
  "_60844_",
  "_60857_",
  "_60858_",
  "_60859_",
  "_60860_",
  "_60861_",
  "_60862_",
  "_60863_",
  "_60864_",
  "_60865_",
  "_60866_",
  "_60867_",
  "_60868_",
  "_60869_",
  "_60871_",
  "_60872_",
  "_60874_",
  "_60875_",
  "_60877_",
  "_60878_",
  "_60880_",
  "_60881_",
  "_60883_",
  "_60884_",
  "_60886_",
  "_60887_",
  "_60889_",
  "_60890_",
  "_60892_",
  "_60893_",
  "_60895_",
  "hold12719",
  "hold12776",
  "hold12793",
  "hold12801",
  "hold12808",
  "hold12817",
  "hold12829",
  "hold12847",
  "hold13090",
  "hold13110",
  "hold13118",
  "hold13372",
  "hold13373",
  "hold13380",
  "hold13390",
  "hold13391",
  "hold13434",
  "hold13439",
  "hold13441",
  "hold13443",
  "hold13445",
  "hold13446",
  "hold13447",
  "hold13452",
  "hold13473",
  "hold13478",
  "hold13497",
  "rebuffer648",
  "rebuffer650",
  "rebuffer1592",
  "rebuffer2986",
  "rebuffer7438",
  "rebuffer7441",
  "rebuffer7540",
  "rebuffer7541",
  "rebuffer7542",
  "rebuffer7543",
  "rebuffer7566",
  "rebuffer7567",
  "rebuffer7642",
  "u_core_regs.err_mask[1]$_DFFE_PP_",
  "u_core_regs.err_mask[2]$_DFFE_PP_",
  "u_core_regs.err_mask[3]$_DFFE_PP_",
  "u_core_regs.err_mask[4]$_DFFE_PP_",
  "u_core_regs.err_mask[5]$_DFFE_PP_",
  "u_core_regs.err_mask[6]$_DFFE_PP_",
  "u_core_regs.err_mask[7]$_DFFE_PP_",
  "u_core_regs.err_mask[8]$_DFFE_PP_",
  "u_core_regs.err_mask[9]$_DFFE_PP_",
  "u_core_regs.err_mask[10]$_DFFE_PP_",
  "u_core_regs.err_mask[11]$_DFFE_PP_",
  "u_core_regs.err_mask[12]$_DFFE_PP_",
  "u_err_report.masked_codes[1]$_DFF_P_",
  "u_err_report.masked_codes[2]$_DFF_P_",
  "u_err_report.masked_codes[3]$_DFF_P_",
  "u_err_report.masked_codes[4]$_DFF_P_",
  "u_err_report.masked_codes[5]$_DFF_P_",
  "u_err_report.masked_codes[6]$_DFF_P_",
  "u_err_report.masked_codes[7]$_DFF_P_",
  "u_err_report.masked_codes[8]$_DFF_P_",
  "u_err_report.masked_codes[9]$_DFF_P_",
  "u_err_report.masked_codes[10]$_DFF_P_",
  "u_err_report.masked_codes[11]$_DFF_P_",
  "u_err_report.masked_codes[12]$_DFF_P_",
  "u_err_report.masked_count[0]$_DFF_P_",
  "u_err_report.masked_count[1]$_DFF_P_",
  "u_err_report.masked_count[2]$_DFF_P_",
  "u_err_report.masked_first[0]$_DFF_P_",
  "u_err_report.masked_first[1]$_DFF_P_",
  "u_err_report.masked_first[2]$_DFF_P_",
  "u_err_report.masked_first[3]$_DFF_P_",
  "u_err_report.masked_first[4]$_DFF_P_",
  "u_err_report.masked_first[5]$_DFF_P_",
  "u_err_report.masked_first[6]$_DFF_P_",
  "u_err_report.masked_first[7]$_DFF_P_",
  "u_err_report.masked_first[8]$_DFF_P_",
  "u_err_report.masked_first[9]$_DFF_P_",
  "u_err_report.masked_first[10]$_DFF_P_",
  "u_err_report.masked_first[11]$_DFF_P_",
  "u_err_report.masked_first[12]$_DFF_P_",
  "u_err_report.masked_first[13]$_DFF_P_",
  "u_err_report.masked_first[14]$_DFF_P_",
  "u_err_report.masked_first[15]$_DFF_P_",
  "u_err_report.masked_first[16]$_DFF_P_",
  "u_err_report.masked_first[17]$_DFF_P_",
  "u_err_report.masked_first[18]$_DFF_P_",
  "u_err_report.masked_first[19]$_DFF_P_",
  "u_err_report.masked_first[20]$_DFF_P_",
  "u_err_report.masked_first[21]$_DFF_P_",
  "u_err_report.masked_first[22]$_DFF_P_",
]
