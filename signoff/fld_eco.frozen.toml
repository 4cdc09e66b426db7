# Written by eco/patch.py (make signoff/fld_eco.frozen.toml): the cells that the
# logic difference removes (632) and the flops that it adds (50).
[frozen]
except = [
  "_45843_",
  "_45852_",
  "_45853_",
  "_45854_",
  "_46381_",
  "_46413_",
  "_46481_",
  "_46530_",
  "_46531_",
  "_46534_",
  "_46535_",
  "_46536_",
  "_46539_",
  "_46544_",
  "_46549_",
  "_46555_",
  "_46559_",
  "_46560_",
  "_46561_",
  "_46563_",
  "_46564_",
  "_46570_",
  "_46571_",
  "_46572_",
  "_46573_",
  "_48189_",
  "_48190_",
  "_48376_",
  "_48377_",
  "_48378_",
  "_48381_",
  "_48382_",
  "_48384_",
  "_48385_",
  "_48387_",
  "_48388_",
  "_48390_",
  "_48391_",
  "_48395_",
  "_48396_",
  "_48398_",
  "_48399_",
  "_48401_",
  "_48402_",
  "_48404_",
  "_48405_",
  "_48407_",
  "_48408_",
  "_48409_",
  "_48410_",
  "_48411_",
  "_48413_",
  "_48414_",
  "_48416_",
  "_48417_",
  "_48418_",
  "_48419_",
  "_48420_",
  "_48421_",
  "_48422_",
  "_48423_",
  "_48424_",
  "_48425_",
  "_48426_",
  "_48427_",
  "_48428_",
  "_48429_",
  "_48430_",
  "_48433_",
  "_48434_",
  "_48435_",
  "_48436_",
  "_48437_",
  "_48438_",
  "_48440_",
  "_48441_",
  "_48443_",
  "_48444_",
  "_48446_",
  "_48447_",
  "_48448_",
  "_48450_",
  "_48451_",
  "_48453_",
  "_48454_",
  "_48478_",
  "_48484_",
  "_48488_",
  "_48490_",
  "_48491_",
  "_48492_",
  "_48499_",
  "_48500_",
  "_48504_",
  "_48505_",
  "_48507_",
  "_48508_",
  "_48515_",
  "_48518_",
  "_48519_",
  "_48534_",
  "_48535_",
  "_48537_",
  "_48538_",
  "_48539_",
  "_48540_",
  "_48541_",
  "_48542_",
  "_48544_",
  "_48545_",
  "_48550_",
  "_48551_",
  "_48552_",
  "_48553_",
  "_48558_",
  "_48560_",
  "_48561_",
  "_48562_",
  "_48563_",
  "_48565_",
  "_48566_",
  "_48568_",
  "_48575_",
  "_48577_",
  "_48578_",
  "_48579_",
  "_48580_",
  "_48581_",
  "_48582_",
  "_48584_",
  "_48586_",
  "_48588_",
  "_48589_",
  "_48591_",
  "_48593_",
  "_48594_",
  "_48595_",
  "_48596_",
  "_48598_",
  "_48599_",
  "_48601_",
  "_48604_",
  "_48605_",
  "_48606_",
  "_48607_",
  "_48608_",
  "_48609_",
  "_48611_",
  "_48617_",
  "_48618_",
  "_48619_",
  "_48620_",
  "_48621_",
  "_48622_",
  "_48623_",
  "_48624_",
  "_48632_",
  "_48633_",
  "_48634_",
  "_48635_",
  "_48636_",
  "_48637_",
  "_48638_",
  "_48639_",
  "_48641_",
  "_48642_",
  "_48643_",
  "_48644_",
  "_48645_",
  "_48646_",
  "_48647_",
  "_48648_",
  "_48649_",
  "_48650_",
  "_48651_",
  "_48652_",
  "_48653_",
  "_48654_",
  "_48655_",
  "_48657_",
  "_48658_",
  "_48659_",
  "_48660_",
  "_48661_",
  "_48662_",
  "_48663_",
  "_48664_",
  "_48665_",
  "_48666_",
  "_48667_",
  "_48668_",
  "_48669_",
  "_48670_",
  "_48672_",
  "_48673_",
  "_48675_",
  "_48676_",
  "_48677_",
  "_48678_",
  "_48679_",
  "_48680_",
  "_48681_",
  "_48682_",
  "_48683_",
  "_48684_",
  "_48685_",
  "_48686_",
  "_48690_",
  "_48692_",
  "_48693_",
  "_48694_",
  "_48695_",
  "_48696_",
  "_48697_",
  "_48698_",
  "_48699_",
  "_48700_",
  "_48701_",
  "_48702_",
  "_48704_",
  "_48705_",
  "_48706_",
  "_48707_",
  "_48708_",
  "_48709_",
  "_48710_",
  "_48711_",
  "_48712_",
  "_48714_",
  "_48715_",
  "_48716_",
  "_48717_",
  "_48718_",
  "_48719_",
  "_49389_",
  "_49391_",
  "_49392_",
  "_49393_",
  "_49394_",
  "_49401_",
  "_49408_",
  "_49409_",
  "_49410_",
  "_49411_",
  "_49412_",
  "_49413_",
  "_49414_",
  "_49415_",
  "_49416_",
  "_49417_",
  "_49418_",
  "_49419_",
  "_49420_",
  "_49421_",
  "_49422_",
  "_49423_",
  "_49424_",
  "_49425_",
  "_49426_",
  "_49427_",
  "_49428_",
  "_49429_",
  "_49430_",
  "_49431_",
  "_49432_",
  "_49433_",
  "_49434_",
  "_49435_",
  "_49436_",
  "_49437_",
  "_49438_",
  "_49439_",
  "_49440_",
  "_49441_",
  "_49442_",
  "_49443_",
  "_49444_",
  "_49445_",
  "_49446_",
  "_49447_",
  "_49449_",
  "_49450_",
  "_49451_",
  "_49452_",
  "_49453_",
  "_49454_",
  "_49456_",
  "_49457_",
  "_49458_",
  "_49459_",
  "_49460_",
  "_49461_",
  "_49462_",
  "_49463_",
  "_49464_",
  "_49465_",
  "_49466_",
  "_49467_",
  "_49468_",
  "_49469_",
  "_49470_",
  "_49471_",
  "_49472_",
  "_49473_",
  "_49474_",
  "_49475_",
  "_49476_",
  "_49477_",
  "_49478_",
  "_49479_",
  "_49480_",
  "_49498_",
  "_49500_",
  "_49501_",
  "_49502_",
  "_49503_",
  "_49505_",
  "_49506_",
  "_49507_",
  "_49508_",
  "_49509_",
  "_49510_",
  "_49511_",
  "_49512_",
  "_49544_",
  "_49545_",
  "_49546_",
  "_60295_",
  "_60296_",
  "_60297_",
  "_60298_",
  "_60299_",
  "_60300_",
  "_60301_",
  "_60302_",
  "_60303_",
  "_60304_",
  "_60305_",
  "_60306_",
  "_60307_",
  "_60308_",
  "_60309_",
  "_60310_",
  "_60311_",
  "_60312_",
  "_60313_",
  "_60314_",
  "_60315_",
  "_60316_",
  "_60318_",
  "_60319_",
  "_60320_",
  "_60321_",
  "_60322_",
  "_60323_",
  "_60324_",
  "_60325_",
  "_60326_",
  "_60327_",
  "_60328_",
  "_60329_",
  "_60330_",
  "_60331_",
  "_60332_",
  "_60333_",
  "_60334_",
  "_60335_",
  "_60336_",
  "_60337_",
  "_60338_",
  "_60339_",
  "_60340_",
  "_60342_",
  "_60343_",
  "_60344_",
  "_60345_",
  "_60346_",
  "_60347_",
  "_60348_",
  "_60349_",
  "_60350_",
  "_60351_",
  "_60352_",
  "_60353_",
  "_60354_",
  "_60355_",
  "_60356_",
  "_60357_",
  "_60358_",
  "_60359_",
  "_60360_",
  "_60361_",
  "_60362_",
  "_60363_",
  "_60364_",
  "_60365_",
  "_60366_",
  "_60367_",
  "_60368_",
  "_60369_",
  "_60370_",
  "_60371_",
  "_60372_",
  "_60373_",
  "_60374_",
  "_60375_",
  "_60376_",
  "_60377_",
  "_60378_",
  "_60379_",
  "_60381_",
  "_60382_",
  "_60383_",
  "_60384_",
  "_60385_",
  "_60386_",
  "_60387_",
  "_60388_",
  "_60389_",
  "_60390_",
  "_60391_",
  "_60392_",
  "_60393_",
  "_60394_",
  "_60395_",
  "_60396_",
  "_60397_",
  "_60398_",
  "_60399_",
  "_60400_",
  "_60401_",
  "_60402_",
  "_60403_",
  "_60404_",
  "_60405_",
  "_60406_",
  "_60407_",
  "_60408_",
  "_60409_",
  "_60410_",
  "_60411_",
  "_60412_",
  "_60413_",
  "_60414_",
  "_60415_",
  "_60416_",
  "_60417_",
  "_60418_",
  "_60419_",
  "_60420_",
  "_60421_",
  "_60422_",
  "_60423_",
  "_60424_",
  "_60425_",
  "_60426_",
  "_60427_",
  "_60428_",
  "_60429_",
  "_60430_",
  "_60431_",
  "_60432_",
  "_60433_",
  "_60434_",
  "_60435_",
  "_60436_",
  "_60437_",
  "_60438_",
  "_60439_",
  "_60440_",
  "_60441_",
  "_60442_",
  "_60443_",
  "_60444_",
  "_60445_",
  "_60446_",
  "_60447_",
  "_60448_",
  "_60449_",
  "_60450_",
  "_60451_",
  "_60452_",
  "_60453_",
  "_60454_",
  "_60455_",
  "_60456_",
  "_60457_",
  "_60458_",
  "_60459_",
  "_60460_",
  "_60461_",
  "_60462_",
  "_60463_",
  "_60464_",
  "_60465_",
  "_60466_",
  "_60467_",
  "_60468_",
  "_60469_",
  "_60470_",
  "_60471_",
  "_60472_",
  "_60473_",
  "_60474_",
  "_60475_",
  "_60476_",
  "_60477_",
  "_60478_",
  "_60479_",
  "_60480_",
  "_60481_",
  "_60482_",
  "_60483_",
  "_60484_",
  "_60485_",
  "_60486_",
  "_60487_",
  "_60488_",
  "_60489_",
  "_60490_",
  "_60491_",
  "_60492_",
  "_60493_",
  "_60494_",
  "_60495_",
  "_60496_",
  "_60497_",
  "_60498_",
  "_60499_",
  "_60744_",
  "_63976_",
  "_63984_",
  "_63985_",
  "_63988_",
  "_63989_",
  "_63990_",
  "_63997_",
  "_64155_",
  "_64156_",
  "_64157_",
  "_64159_",
  "_64160_",
  "_64162_",
  "_64163_",
  "_64164_",
  "_64165_",
  "_64166_",
  "_64167_",
  "_64169_",
  "_64170_",
  "_64171_",
  "_64172_",
  "_64173_",
  "_64174_",
  "_64175_",
  "_64177_",
  "_64178_",
  "_64179_",
  "_64180_",
  "_64181_",
  "_64182_",
  "_64183_",
  "_64184_",
  "_64185_",
  "_64186_",
  "_64187_",
  "_64189_",
  "_64190_",
  "_64191_",
  "_64192_",
  "_64193_",
  "_64194_",
  "_64195_",
  "_64196_",
  "_64197_",
  "_64198_",
  "_64199_",
  "_64200_",
  "_64201_",
  "_64202_",
  "_64203_",
  "_64204_",
  "_64205_",
  "_64217_",
  "_64218_",
  "_64219_",
  "_64220_",
  "_64221_",
  "_64222_",
  "_64223_",
  "_64224_",
  "_64225_",
  "_64226_",
  "_64227_",
  "_64228_",
  "_64229_",
  "_64231_",
  "_64232_",
  "_64234_",
  "_64235_",
  "_64237_",
  "_64238_",
  "_64240_",
  "_64241_",
  "_64243_",
  "_64244_",
  "_64246_",
  "_64247_",
  "_64249_",
  "_64250_",
  "_64252_",
  "_64253_",
  "_64255_",
  "hold14182",
  "hold14216",
  "hold14238",
  "rebuffer289",
  "rebuffer291",
  "rebuffer292",
  "rebuffer293",
  "rebuffer294",
  "rebuffer295",
  "rebuffer297",
  "rebuffer298",
  "rebuffer301",
  "rebuffer609",
  "rebuffer1011",
  "rebuffer1012",
  "rebuffer1451",
  "rebuffer1775",
  "rebuffer2902",
  "rebuffer2914",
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
