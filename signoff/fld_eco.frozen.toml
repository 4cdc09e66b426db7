# Written by eco/patch.py (make signoff/fld_eco.frozen.toml): the cells that the
# logic difference removes (625) and the flops that it adds (50).
[frozen]
except = [
  "_44472_",
  "_44485_",
  "_44486_",
  "_44487_",
  "_44812_",
  "_46446_",
  "_46447_",
  "_46653_",
  "_46654_",
  "_46655_",
  "_46656_",
  "_46658_",
  "_46663_",
  "_46666_",
  "_46668_",
  "_46669_",
  "_46671_",
  "_46672_",
  "_46674_",
  "_46675_",
  "_46677_",
  "_46678_",
  "_46680_",
  "_46681_",
  "_46683_",
  "_46684_",
  "_46686_",
  "_46687_",
  "_46689_",
  "_46690_",
  "_46692_",
  "_46693_",
  "_46695_",
  "_46696_",
  "_46698_",
  "_46699_",
  "_46701_",
  "_46702_",
  "_46704_",
  "_46705_",
  "_46707_",
  "_46708_",
  "_46710_",
  "_46711_",
  "_46713_",
  "_46714_",
  "_46716_",
  "_46717_",
  "_46719_",
  "_46720_",
  "_46731_",
  "_46732_",
  "_46734_",
  "_46735_",
  "_46737_",
  "_46738_",
  "_46740_",
  "_46741_",
  "_46759_",
  "_46768_",
  "_46779_",
  "_46780_",
  "_46781_",
  "_46782_",
  "_46786_",
  "_46788_",
  "_46792_",
  "_46797_",
  "_46798_",
  "_46799_",
  "_46809_",
  "_46810_",
  "_46811_",
  "_46812_",
  "_46813_",
  "_46816_",
  "_46833_",
  "_46834_",
  "_46836_",
  "_46837_",
  "_46839_",
  "_46840_",
  "_46841_",
  "_46842_",
  "_46845_",
  "_46846_",
  "_46850_",
  "_46853_",
  "_46856_",
  "_46858_",
  "_46863_",
  "_46864_",
  "_46865_",
  "_46867_",
  "_46870_",
  "_46871_",
  "_46872_",
  "_46873_",
  "_46876_",
  "_46877_",
  "_46878_",
  "_46889_",
  "_46890_",
  "_46893_",
  "_46894_",
  "_46895_",
  "_46896_",
  "_46897_",
  "_46901_",
  "_46902_",
  "_46903_",
  "_46904_",
  "_46910_",
  "_46911_",
  "_46914_",
  "_46926_",
  "_46932_",
  "_46933_",
  "_46940_",
  "_46942_",
  "_46943_",
  "_46944_",
  "_46948_",
  "_46950_",
  "_46951_",
  "_46953_",
  "_46955_",
  "_46961_",
  "_46962_",
  "_46963_",
  "_46964_",
  "_46966_",
  "_46970_",
  "_46971_",
  "_46972_",
  "_46973_",
  "_46974_",
  "_46975_",
  "_46976_",
  "_46978_",
  "_46979_",
  "_46981_",
  "_46982_",
  "_46984_",
  "_46985_",
  "_46986_",
  "_46987_",
  "_46991_",
  "_46992_",
  "_46993_",
  "_46995_",
  "_46996_",
  "_46998_",
  "_46999_",
  "_47000_",
  "_47002_",
  "_47003_",
  "_47005_",
  "_47006_",
  "_47008_",
  "_47009_",
  "_47010_",
  "_47011_",
  "_47012_",
  "_47013_",
  "_47014_",
  "_47016_",
  "_47017_",
  "_47018_",
  "_47019_",
  "_47020_",
  "_47024_",
  "_47025_",
  "_47026_",
  "_47027_",
  "_47030_",
  "_47039_",
  "_47040_",
  "_47041_",
  "_47042_",
  "_47043_",
  "_47044_",
  "_47045_",
  "_47046_",
  "_47047_",
  "_47048_",
  "_47049_",
  "_47050_",
  "_47051_",
  "_47052_",
  "_47053_",
  "_47054_",
  "_47057_",
  "_47058_",
  "_47066_",
  "_47067_",
  "_47069_",
  "_47070_",
  "_47071_",
  "_47072_",
  "_47073_",
  "_47074_",
  "_47075_",
  "_47076_",
  "_47077_",
  "_47078_",
  "_47079_",
  "_47080_",
  "_47081_",
  "_47082_",
  "_47649_",
  "_47659_",
  "_47665_",
  "_47666_",
  "_47667_",
  "_47677_",
  "_47687_",
  "_47688_",
  "_47690_",
  "_47691_",
  "_47692_",
  "_47693_",
  "_47694_",
  "_47695_",
  "_47696_",
  "_47697_",
  "_47698_",
  "_47699_",
  "_47700_",
  "_47701_",
  "_47702_",
  "_47703_",
  "_47704_",
  "_47705_",
  "_47706_",
  "_47707_",
  "_47708_",
  "_47709_",
  "_47710_",
  "_47711_",
  "_47712_",
  "_47713_",
  "_47714_",
  "_47715_",
  "_47716_",
  "_47717_",
  "_47718_",
  "_47719_",
  "_47720_",
  "_47721_",
  "_47722_",
  "_47723_",
  "_47724_",
  "_47725_",
  "_47726_",
  "_47727_",
  "_47728_",
  "_47729_",
  "_47730_",
  "_47731_",
  "_47732_",
  "_47733_",
  "_47734_",
  "_47735_",
  "_47736_",
  "_47737_",
  "_47738_",
  "_47739_",
  "_47740_",
  "_47741_",
  "_47742_",
  "_47743_",
  "_47744_",
  "_47745_",
  "_47746_",
  "_47747_",
  "_47748_",
  "_47749_",
  "_47750_",
  "_47751_",
  "_47752_",
  "_47753_",
  "_47754_",
  "_47755_",
  "_47789_",
  "_47791_",
  "_47793_",
  "_47794_",
  "_47796_",
  "_47797_",
  "_47798_",
  "_47799_",
  "_47800_",
  "_47801_",
  "_47802_",
  "_47803_",
  "_47804_",
  "_47805_",
  "_47806_",
  "_47807_",
  "_51004_",
  "_51007_",
  "_56859_",
  "_56860_",
  "_56861_",
  "_56863_",
  "_56865_",
  "_56867_",
  "_56869_",
  "_56871_",
  "_56873_",
  "_56875_",
  "_56877_",
  "_56879_",
  "_56881_",
  "_56883_",
  "_56885_",
  "_56887_",
  "_56889_",
  "_56890_",
  "_56891_",
  "_56892_",
  "_56893_",
  "_56894_",
  "_56896_",
  "_56897_",
  "_56899_",
  "_56901_",
  "_56903_",
  "_56905_",
  "_56907_",
  "_56909_",
  "_56911_",
  "_56913_",
  "_56915_",
  "_56917_",
  "_56919_",
  "_56921_",
  "_56923_",
  "_56925_",
  "_56926_",
  "_56927_",
  "_56928_",
  "_56929_",
  "_56931_",
  "_56932_",
  "_56933_",
  "_56934_",
  "_56936_",
  "_56938_",
  "_56940_",
  "_56942_",
  "_56943_",
  "_56944_",
  "_56945_",
  "_56946_",
  "_56947_",
  "_56949_",
  "_56951_",
  "_56953_",
  "_56955_",
  "_56957_",
  "_56959_",
  "_56961_",
  "_56962_",
  "_56963_",
  "_56965_",
  "_56970_",
  "_56972_",
  "_56973_",
  "_56974_",
  "_56975_",
  "_56976_",
  "_56977_",
  "_56978_",
  "_56979_",
  "_56980_",
  "_56981_",
  "_56982_",
  "_56983_",
  "_56984_",
  "_56985_",
  "_56986_",
  "_56987_",
  "_56988_",
  "_56989_",
  "_56990_",
  "_56991_",
  "_56992_",
  "_56993_",
  "_56994_",
  "_56995_",
  "_56996_",
  "_56997_",
  "_56998_",
  "_56999_",
  "_57000_",
  "_57001_",
  "_57002_",
  "_57003_",
  "_57004_",
  "_57005_",
  "_57006_",
  "_57007_",
  "_57008_",
  "_57009_",
  "_57010_",
  "_57011_",
  "_57012_",
  "_57013_",
  "_57014_",
  "_57015_",
  "_57016_",
  "_57017_",
  "_57018_",
  "_57019_",
  "_57020_",
  "_57021_",
  "_57027_",
  "_57028_",
  "_57029_",
  "_57030_",
  "_57031_",
  "_57032_",
  "_57033_",
  "_57034_",
  "_57035_",
  "_57036_",
  "_57037_",
  "_57038_",
  "_57039_",
  "_57040_",
  "_57041_",
  "_57042_",
  "_57043_",
  "_57044_",
  "_57045_",
  "_57046_",
  "_57047_",
  "_57048_",
  "_57049_",
  "_57050_",
  "_57051_",
  "_57052_",
  "_57053_",
  "_57054_",
  "_57055_",
  "_57056_",
  "_57057_",
  "_57058_",
  "_57059_",
  "_57060_",
  "_57061_",
  "_57062_",
  "_57063_",
  "_57064_",
  "_57065_",
  "_57066_",
  "_57067_",
  "_57068_",
  "_57069_",
  "_57070_",
  "_57071_",
  "_57072_",
  "_57073_",
  "_57074_",
  "_57075_",
  "_57076_",
  "_57077_",
  "_57078_",
  "_57079_",
  "_57080_",
  "_57081_",
  "_57082_",
  "_57083_",
  "_57084_",
  "_57085_",
  "_57086_",
  "_57087_",
  "_57088_",
  "_57089_",
  "_57090_",
  "_57091_",
  "_57092_",
  "_57093_",
  "_60207_",
  "_60215_",
  "_60216_",
  "_60217_",
  "_60218_",
  "_60219_",
  "_60225_",
  "_60336_",
  "_60337_",
  "_60338_",
  "_60339_",
  "_60340_",
  "_60341_",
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
  "_60380_",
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
  "_60403_",
  "_60404_",
  "_60406_",
  "_60407_",
  "_60409_",
  "_60410_",
  "_60412_",
  "_60413_",
  "_60415_",
  "_60416_",
  "_60418_",
  "_60419_",
  "_60421_",
  "_60422_",
  "_60424_",
  "_60425_",
  "_60427_",
  "hold12654",
  "hold12840",
  "hold12934",
  "hold12985",
  "hold13393",
  "hold13422",
  "hold13433",
  "hold13443",
  "hold13465",
  "rebuffer1530",
  "rebuffer1647",
  "rebuffer1648",
  "rebuffer1700",
  "rebuffer1709",
  "rebuffer1729",
  "rebuffer2459",
  "rebuffer2460",
  "rebuffer2461",
  "rebuffer2462",
  "rebuffer2859",
  "rebuffer2860",
  "rebuffer3195",
  "rebuffer3196",
  "rebuffer3197",
  "rebuffer3198",
  "rebuffer3199",
  "rebuffer3200",
  "rebuffer3761",
  "rebuffer5858",
  "rebuffer5872",
  "rebuffer6000",
  "remap6379",
  "remap6380",
  "remap6381",
  "remap6477",
  "remap6478",
  "remap6479",
  "remap6563",
  "remap6564",
  "remap6565",
  "remap6566",
  "remap6626",
  "remap6627",
  "remap6673",
  "remap6674",
  "remap6790",
  "remap6791",
  "remap6867",
  "remap6868",
  "remap6869",
  "remap6917",
  "remap6918",
  "remap6919",
  "remap6920",
  "remap6921",
  "remap6922",
  "remap6937",
  "remap6938",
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
