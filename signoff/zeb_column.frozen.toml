# Start cells that the release 1.2 patch removes: dead gates of the changed cones
# Written by make eco-frozen from the patch stage's list of removed cells
[frozen]
except = [
  "_056486_",
  "_056487_",
  "_056498_",
  "_056499_",
  "_056500_",
  "_056506_",
  "_056513_",
  "_056518_",
  "_056523_",
  "_056528_",
  "_056533_",
  "_056538_",
  "_056543_",
  "_056548_",
  "_056553_",
  "_056558_",
  "_056563_",
  "_056568_",
  "_056573_",
  "_056578_",
  "_056583_",
  "_056588_",
  "_056593_",
  "_056598_",
  "_056603_",
  "_056608_",
  "_056613_",
  "_056618_",
  "_056623_",
  "_056628_",
  "_056633_",
  "_056638_",
  "_056643_",
  "_056648_",
  "_056653_",
  "_056658_",
  "_056663_",
  "_056668_",
  "_056673_",
  "_056678_",
  "_056683_",
  "_056688_",
  "_056693_",
  "_056698_",
  "_056703_",
  "_056708_",
  "_056713_",
  "_056718_",
  "_056723_",
  "_056728_",
  "_056733_",
  "_056738_",
  "_056743_",
  "_056748_",
  "_056753_",
  "_056758_",
  "_056763_",
  "_056768_",
  "_056773_",
  "_056778_",
  "_056783_",
  "_056788_",
  "_056793_",
  "_056798_",
  "_056803_",
  "_056808_",
  "_056813_",
  "_056818_",
  "_056823_",
  "_056828_",
  "_056833_",
  "_056838_",
  "_056843_",
  "_056848_",
  "_056853_",
  "_056858_",
  "_056863_",
  "_056868_",
  "_056873_",
  "_056878_",
  "_056883_",
  "_056888_",
  "_056893_",
  "_056898_",
  "_056903_",
  "_056908_",
  "_056913_",
  "_056918_",
  "_056923_",
  "_056928_",
  "_056933_",
  "_056938_",
  "_056943_",
  "_056948_",
  "_056953_",
  "_056958_",
  "_056963_",
  "_056968_",
  "_056973_",
  "_056978_",
  "_056983_",
  "_056988_",
  "_056993_",
  "_056998_",
  "_057003_",
  "_057008_",
  "_057013_",
  "_057018_",
  "_057023_",
  "_057028_",
  "_057033_",
  "_057038_",
  "_057043_",
  "_057048_",
  "_057053_",
  "_057058_",
  "_057063_",
  "_057068_",
  "_057073_",
  "_057078_",
  "_057083_",
  "_057088_",
  "_057093_",
  "_057098_",
  "_057103_",
  "_057106_",
  "_057107_",
  "_057108_",
  "_057113_",
  "_057118_",
  "_057123_",
  "_057128_",
  "_057133_",
  "_057138_",
  "_057143_",
  "_057144_",
  "_057146_",
  "_057148_",
  "_057149_",
  "_057150_",
  "_057151_",
  "_057152_",
  "_057153_",
  "_057154_",
  "_057155_",
  "_057156_",
  "_057157_",
  "_057159_",
  "_057168_",
  "_057169_",
  "_057172_",
  "_057173_",
  "_057174_",
  "_057175_",
  "_057176_",
  "_057177_",
  "_057178_",
  "_057179_",
  "_057180_",
  "_057181_",
  "_057182_",
  "_057183_",
  "_057184_",
  "_057185_",
  "_057186_",
  "_057187_",
  "_057188_",
  "_057189_",
  "_057190_",
  "_057191_",
  "_057192_",
  "_057193_",
  "_057194_",
  "_057195_",
  "_057196_",
  "_057197_",
  "_057198_",
  "_057199_",
  "_057200_",
  "_057201_",
  "_057202_",
  "_057203_",
  "_057204_",
  "_057205_",
  "_057206_",
  "_057207_",
  "_057208_",
  "_057209_",
  "_057210_",
  "_057211_",
  "_057212_",
  "_057213_",
  "_057214_",
  "_057215_",
  "_057216_",
  "_057217_",
  "_057218_",
  "_057219_",
  "_057220_",
  "_057221_",
  "_057222_",
  "_057223_",
  "_057224_",
  "_057225_",
  "_057226_",
  "_057227_",
  "_057228_",
  "_057229_",
  "_057230_",
  "_057231_",
  "_057232_",
  "_057233_",
  "_057234_",
  "_057235_",
  "_057236_",
  "_057237_",
  "_057238_",
  "_057239_",
  "_057240_",
  "_057241_",
  "_057242_",
  "_057243_",
  "_057244_",
  "_057245_",
  "_057246_",
  "_057247_",
  "_057248_",
  "_057249_",
  "_057250_",
  "_057251_",
  "_057252_",
  "_057253_",
  "_057254_",
  "_057255_",
  "_057256_",
  "_057257_",
  "_057258_",
  "_057259_",
  "_057260_",
  "_057261_",
  "_057262_",
  "_057263_",
  "_057264_",
  "_057265_",
  "_057266_",
  "_057267_",
  "_057268_",
  "_057269_",
  "_057270_",
  "_057271_",
  "_057272_",
  "_057273_",
  "_057274_",
  "_057275_",
  "_057276_",
  "_057277_",
  "_057278_",
  "_057279_",
  "_057280_",
  "_057281_",
  "_057282_",
  "_057283_",
  "_057284_",
  "_057285_",
  "_057286_",
  "_057287_",
  "_057288_",
  "_057289_",
  "_057290_",
  "_057291_",
  "_057292_",
  "_057293_",
  "_057294_",
  "_057295_",
  "_057296_",
  "_057297_",
  "_057298_",
  "_057299_",
  "_057300_",
  "_057301_",
  "_057302_",
  "_057303_",
  "_057304_",
  "_057305_",
  "_057306_",
  "_057307_",
  "_057308_",
  "_057309_",
  "_057310_",
  "_057311_",
  "_057312_",
  "_057313_",
  "_057314_",
  "_057315_",
  "_057316_",
  "_057317_",
  "_057318_",
  "_057319_",
  "_057320_",
  "_057321_",
  "_057322_",
  "_057323_",
  "_057324_",
  "_057325_",
  "_057326_",
  "_057327_",
  "_057328_",
  "_057329_",
  "_057330_",
  "_057331_",
  "_057332_",
  "_057333_",
  "_057334_",
  "_057335_",
  "_057336_",
  "_057337_",
  "_057338_",
  "_057339_",
  "_057340_",
  "_057341_",
  "_057342_",
  "_057343_",
  "_057344_",
  "_057345_",
  "_057346_",
  "_057347_",
  "_057348_",
  "_057349_",
  "_057350_",
  "_057351_",
  "_057352_",
  "_057353_",
  "_057354_",
  "_057355_",
  "_057356_",
  "_057357_",
  "_057358_",
  "_057359_",
  "_057360_",
  "_057361_",
  "_057362_",
  "_057363_",
  "_057364_",
  "_057365_",
  "_057366_",
  "_057367_",
  "_057368_",
  "_057369_",
  "_057370_",
  "_057371_",
  "_057372_",
  "_057373_",
  "_057374_",
  "_057375_",
  "_057376_",
  "_057377_",
  "_057378_",
  "_057379_",
  "_057380_",
  "_057381_",
  "_057382_",
  "_057383_",
  "_057384_",
  "_057385_",
  "_057386_",
  "_057387_",
  "_057388_",
  "_057389_",
  "_057390_",
  "_057391_",
  "_057392_",
  "_057393_",
  "_057394_",
  "_057395_",
  "_057396_",
  "_057397_",
  "_057398_",
  "_057399_",
  "_057400_",
  "_057401_",
  "_057402_",
  "_057403_",
  "_057404_",
  "_057405_",
  "_057406_",
  "_057407_",
  "_057408_",
  "_057409_",
  "_057410_",
  "_057411_",
  "_057412_",
  "_057413_",
  "_057414_",
  "_057415_",
  "_057416_",
  "_057417_",
  "_057418_",
  "_057419_",
  "_057420_",
  "_057421_",
  "_057422_",
  "_057423_",
  "_057424_",
  "_057425_",
  "_057426_",
  "_057427_",
  "_057428_",
  "_057429_",
  "_057430_",
  "_057431_",
  "_057432_",
  "_057433_",
  "_057434_",
  "_057435_",
  "_057436_",
  "_057437_",
  "_057438_",
  "_057439_",
  "_057440_",
  "_057441_",
  "_057442_",
  "_057443_",
  "_057444_",
  "_057445_",
  "_057446_",
  "_057447_",
  "_057448_",
  "_057449_",
  "_057450_",
  "_057451_",
  "_057452_",
  "_057453_",
  "_057454_",
  "_057455_",
  "_057456_",
  "_057457_",
  "_057458_",
  "_057459_",
  "_057460_",
  "_057461_",
  "_057462_",
  "_057463_",
  "_057464_",
  "_057465_",
  "_057466_",
  "_057467_",
  "_057468_",
  "_057469_",
  "_057470_",
  "_057471_",
  "_057472_",
  "_057473_",
  "_057474_",
  "_057475_",
  "_057476_",
  "_057477_",
  "_057478_",
  "_057479_",
  "_057480_",
  "_057481_",
  "_057482_",
  "_057483_",
  "_057484_",
  "_057485_",
  "_057486_",
  "_057487_",
  "_057488_",
  "_057489_",
  "_057490_",
  "_057491_",
  "_057492_",
  "_057493_",
  "_057494_",
  "_057495_",
  "_057496_",
  "_057497_",
  "_057498_",
  "_057499_",
  "_057500_",
  "_057501_",
  "_057502_",
  "_057503_",
  "_057504_",
  "_057505_",
  "_057506_",
  "_057507_",
  "_057508_",
  "_057509_",
  "_057510_",
  "_057511_",
  "_057512_",
  "_057513_",
  "_057514_",
  "_057515_",
  "_057516_",
  "_057517_",
  "_057518_",
  "_057519_",
  "_057520_",
  "_057521_",
  "_057522_",
  "_057523_",
  "_057524_",
  "_057525_",
  "_057526_",
  "_057527_",
  "_057528_",
  "_057529_",
  "_057530_",
  "_057531_",
  "_057532_",
  "_057533_",
  "_057534_",
  "_057535_",
  "_057536_",
  "_057537_",
  "_057538_",
  "_057539_",
  "_057540_",
  "_057541_",
  "_057542_",
  "_057543_",
  "_057544_",
  "_057545_",
  "_057546_",
  "_057547_",
  "_057548_",
  "_057549_",
  "_057550_",
  "_057551_",
  "_057552_",
  "_057553_",
  "_057554_",
  "_057557_",
  "_057559_",
  "_057560_",
  "_057561_",
  "_057562_",
  "_057563_",
  "_057564_",
  "_057565_",
  "_057566_",
  "_057567_",
  "_057568_",
  "_057569_",
  "_057570_",
  "_057571_",
  "_057572_",
  "_057573_",
  "_057574_",
  "_057575_",
  "_057576_",
  "_057577_",
  "_057578_",
  "_057579_",
  "_057580_",
  "_057581_",
  "_057582_",
  "_057583_",
  "_057584_",
  "_057585_",
  "_057586_",
  "_057587_",
  "_057588_",
  "_057589_",
  "_057590_",
  "_057591_",
  "_057592_",
  "_057593_",
  "_057594_",
  "_057595_",
  "_057596_",
  "_057597_",
  "_057598_",
  "_057599_",
  "_057600_",
  "_057601_",
  "_057602_",
  "_057603_",
  "_057604_",
  "_057605_",
  "_057606_",
  "_057607_",
  "_057608_",
  "_057609_",
  "_057610_",
  "_057611_",
  "_057612_",
  "_057613_",
  "_057614_",
  "_057615_",
  "_057616_",
  "_057617_",
  "_057618_",
  "_057619_",
  "_057620_",
  "_057621_",
  "_057622_",
  "_057623_",
  "_057624_",
  "_057625_",
  "_057626_",
  "_057627_",
  "_057628_",
  "_057629_",
  "_057630_",
  "_057631_",
  "_057632_",
  "_057633_",
  "_057634_",
  "_057635_",
  "_057636_",
  "_057637_",
  "_057638_",
  "_057639_",
  "_057640_",
  "_057641_",
  "_057642_",
  "_057643_",
  "_057644_",
  "_057645_",
  "_057646_",
  "_057647_",
  "_057648_",
  "_057649_",
  "_057650_",
  "_057651_",
  "_057652_",
  "_057653_",
  "_057654_",
  "_057655_",
  "_057656_",
  "_057657_",
  "_057658_",
  "_057659_",
  "_057660_",
  "_057661_",
  "_057662_",
  "_057663_",
  "_057664_",
  "_057665_",
  "_057666_",
  "_057667_",
  "_057668_",
  "_057669_",
  "_057670_",
  "_057671_",
  "_057672_",
  "_057673_",
  "_057674_",
  "_057675_",
  "_057676_",
  "_057677_",
  "_057678_",
  "_057679_",
  "_057680_",
  "_057681_",
  "_057682_",
  "_057683_",
  "_057684_",
  "_057685_",
  "_057686_",
  "_057687_",
  "_057688_",
  "_057689_",
  "_057690_",
  "_057692_",
  "_057693_",
  "_057694_",
  "_057695_",
  "_057696_",
  "_057697_",
  "_057698_",
  "_057699_",
  "_057700_",
  "_057701_",
  "_057702_",
  "_057703_",
  "_057704_",
  "_057705_",
  "_057706_",
  "_057707_",
  "_057708_",
  "_057709_",
  "_057710_",
  "_057711_",
  "_057712_",
  "_057713_",
  "_057714_",
  "_057715_",
  "_057716_",
  "_057717_",
  "_057718_",
  "_057719_",
  "_057720_",
  "_057721_",
  "_057722_",
  "_057723_",
  "_057724_",
  "_057725_",
  "_057726_",
  "_057727_",
  "_057728_",
  "_057729_",
  "_057730_",
  "_057731_",
  "_057732_",
  "_057733_",
  "_057734_",
  "_057735_",
  "_057736_",
  "_057737_",
  "_057738_",
  "_057739_",
  "_057740_",
  "_057741_",
  "_057742_",
  "_057743_",
  "_057744_",
  "_057745_",
  "_057746_",
  "_057747_",
  "_057748_",
  "_057749_",
  "_057750_",
  "_057751_",
  "_057752_",
  "_057753_",
  "_057754_",
  "_057755_",
  "_057756_",
  "_057757_",
  "_057758_",
  "_057759_",
  "_057760_",
  "_057761_",
  "_057762_",
  "_057763_",
  "_057764_",
  "_057765_",
  "_057766_",
  "_057767_",
  "_057768_",
  "_057769_",
  "_057770_",
  "_057771_",
  "_057772_",
  "_057773_",
  "_057774_",
  "_057775_",
  "_057776_",
  "_057777_",
  "_057778_",
  "_057779_",
  "_057780_",
  "_057781_",
  "_057782_",
  "_057783_",
  "_057784_",
  "_057785_",
  "_057786_",
  "_057787_",
  "_057788_",
  "_057789_",
  "_057790_",
  "_057791_",
  "_057792_",
  "_057793_",
  "_057794_",
  "_057795_",
  "_057796_",
  "_057797_",
  "_057798_",
  "_057799_",
  "_057800_",
  "_057801_",
  "_057802_",
  "_057803_",
  "_057804_",
  "_057805_",
  "_057806_",
  "_057807_",
  "_057808_",
  "_057809_",
  "_057810_",
  "_057811_",
  "_057812_",
  "_057813_",
  "_057814_",
  "_057815_",
  "_057816_",
  "_057817_",
  "_057818_",
  "_057819_",
  "_057820_",
  "_057821_",
  "_057823_",
  "_057825_",
  "_057826_",
  "_057827_",
  "_057828_",
  "_057829_",
  "_057830_",
  "_057831_",
  "_057832_",
  "_057833_",
  "_057834_",
  "_057835_",
  "_057836_",
  "_057837_",
  "_057838_",
  "_057839_",
  "_057840_",
  "_057841_",
  "_057842_",
  "_057843_",
  "_057844_",
  "_057845_",
  "_057846_",
  "_057847_",
  "_057848_",
  "_057849_",
  "_057850_",
  "_057851_",
  "_057852_",
  "_057853_",
  "_057854_",
  "_057855_",
  "_057856_",
  "_057857_",
  "_057858_",
  "_057859_",
  "_057860_",
  "_057861_",
  "_057862_",
  "_057863_",
  "_057864_",
  "_057865_",
  "_057866_",
  "_057867_",
  "_057868_",
  "_057869_",
  "_057870_",
  "_057871_",
  "_057872_",
  "_057873_",
  "_057874_",
  "_057875_",
  "_057876_",
  "_057877_",
  "_057878_",
  "_057879_",
  "_057880_",
  "_057881_",
  "_057882_",
  "_057883_",
  "_057884_",
  "_057885_",
  "_057886_",
  "_057887_",
  "_057888_",
  "_057889_",
  "_057890_",
  "_057891_",
  "_057892_",
  "_057893_",
  "_057894_",
  "_057895_",
  "_057896_",
  "_057897_",
  "_057898_",
  "_057899_",
  "_057900_",
  "_057901_",
  "_057902_",
  "_057903_",
  "_057904_",
  "_057905_",
  "_057906_",
  "_057907_",
  "_057908_",
  "_057909_",
  "_057910_",
  "_057911_",
  "_057912_",
  "_057913_",
  "_057914_",
  "_057915_",
  "_057916_",
  "_057917_",
  "_057918_",
  "_057919_",
  "_057920_",
  "_057921_",
  "_057922_",
  "_057923_",
  "_057924_",
  "_057925_",
  "_057926_",
  "_057927_",
  "_057928_",
  "_057929_",
  "_057930_",
  "_057931_",
  "_057932_",
  "_057933_",
  "_057934_",
  "_057935_",
  "_057936_",
  "_057937_",
  "_057938_",
  "_057939_",
  "_057940_",
  "_057941_",
  "_057942_",
  "_057943_",
  "_057944_",
  "_057945_",
  "_057946_",
  "_057947_",
  "_057948_",
  "_057949_",
  "_057950_",
  "_057951_",
  "_057952_",
  "_057953_",
  "_057954_",
  "_057955_",
  "_057956_",
  "_057958_",
  "_057959_",
  "_057960_",
  "_057961_",
  "_057962_",
  "_057963_",
  "_057964_",
  "_057965_",
  "_057966_",
  "_057967_",
  "_057968_",
  "_057969_",
  "_057970_",
  "_057971_",
  "_057972_",
  "_057973_",
  "_057974_",
  "_057975_",
  "_057976_",
  "_057977_",
  "_057978_",
  "_057979_",
  "_057980_",
  "_057981_",
  "_057982_",
  "_057983_",
  "_057984_",
  "_057985_",
  "_057986_",
  "_057987_",
  "_057988_",
  "_057989_",
  "_057990_",
  "_057991_",
  "_057992_",
  "_057993_",
  "_057994_",
  "_057995_",
  "_057996_",
  "_057997_",
  "_057998_",
  "_057999_",
  "_058000_",
  "_058001_",
  "_058002_",
  "_058003_",
  "_058004_",
  "_058005_",
  "_058006_",
  "_058007_",
  "_058008_",
  "_058009_",
  "_058010_",
  "_058011_",
  "_058012_",
  "_058013_",
  "_058014_",
  "_058015_",
  "_058016_",
  "_058017_",
  "_058018_",
  "_058019_",
  "_058020_",
  "_058021_",
  "_058022_",
  "_058023_",
  "_058024_",
  "_058025_",
  "_058026_",
  "_058027_",
  "_058028_",
  "_058029_",
  "_058030_",
  "_058031_",
  "_058032_",
  "_058033_",
  "_058034_",
  "_058035_",
  "_058036_",
  "_058037_",
  "_058038_",
  "_058039_",
  "_058040_",
  "_058041_",
  "_058042_",
  "_058043_",
  "_058044_",
  "_058045_",
  "_058046_",
  "_058047_",
  "_058048_",
  "_058049_",
  "_058050_",
  "_058051_",
  "_058052_",
  "_058053_",
  "_058054_",
  "_058055_",
  "_058056_",
  "_058057_",
  "_058058_",
  "_058059_",
  "_058060_",
  "_058061_",
  "_058062_",
  "_058063_",
  "_058064_",
  "_058065_",
  "_058066_",
  "_058067_",
  "_058068_",
  "_058069_",
  "_058070_",
  "_058071_",
  "_058072_",
  "_058073_",
  "_058074_",
  "_058075_",
  "_058076_",
  "_058077_",
  "_058078_",
  "_058079_",
  "_058080_",
  "_058081_",
  "_058082_",
  "_058083_",
  "_058084_",
  "_058085_",
  "_058086_",
  "_058087_",
  "_058089_",
  "_058091_",
  "_058092_",
  "_058093_",
  "_058094_",
  "_058095_",
  "_058096_",
  "_058097_",
  "_058098_",
  "_058099_",
  "_058100_",
  "_058101_",
  "_058102_",
  "_058103_",
  "_058104_",
  "_058105_",
  "_058106_",
  "_058107_",
  "_058108_",
  "_058109_",
  "_058110_",
  "_058111_",
  "_058112_",
  "_058113_",
  "_058114_",
  "_058115_",
  "_058116_",
  "_058117_",
  "_058118_",
  "_058119_",
  "_058120_",
  "_058121_",
  "_058122_",
  "_058123_",
  "_058124_",
  "_058125_",
  "_058126_",
  "_058127_",
  "_058128_",
  "_058129_",
  "_058130_",
  "_058131_",
  "_058132_",
  "_058133_",
  "_058134_",
  "_058135_",
  "_058136_",
  "_058137_",
  "_058138_",
  "_058139_",
  "_058140_",
  "_058141_",
  "_058142_",
  "_058143_",
  "_058144_",
  "_058145_",
  "_058146_",
  "_058147_",
  "_058148_",
  "_058149_",
  "_058150_",
  "_058151_",
  "_058152_",
  "_058153_",
  "_058154_",
  "_058155_",
  "_058156_",
  "_058157_",
  "_058158_",
  "_058159_",
  "_058160_",
  "_058161_",
  "_058162_",
  "_058163_",
  "_058164_",
  "_058165_",
  "_058166_",
  "_058167_",
  "_058168_",
  "_058169_",
  "_058170_",
  "_058171_",
  "_058172_",
  "_058173_",
  "_058174_",
  "_058175_",
  "_058176_",
  "_058177_",
  "_058178_",
  "_058179_",
  "_058180_",
  "_058181_",
  "_058182_",
  "_058183_",
  "_058184_",
  "_058185_",
  "_058186_",
  "_058187_",
  "_058188_",
  "_058189_",
  "_058190_",
  "_058191_",
  "_058192_",
  "_058193_",
  "_058194_",
  "_058195_",
  "_058196_",
  "_058197_",
  "_058198_",
  "_058199_",
  "_058200_",
  "_058201_",
  "_058202_",
  "_058203_",
  "_058204_",
  "_058205_",
  "_058206_",
  "_058207_",
  "_058208_",
  "_058209_",
  "_058210_",
  "_058211_",
  "_058212_",
  "_058213_",
  "_058214_",
  "_058215_",
  "_058216_",
  "_058217_",
  "_058218_",
  "_058219_",
  "_058220_",
  "_058222_",
  "_058224_",
  "_058225_",
  "_058226_",
  "_058227_",
  "_058228_",
  "_058229_",
  "_058230_",
  "_058231_",
  "_058232_",
  "_058233_",
  "_058234_",
  "_058235_",
  "_058236_",
  "_058237_",
  "_058238_",
  "_058239_",
  "_058240_",
  "_058241_",
  "_058242_",
  "_058243_",
  "_058244_",
  "_058245_",
  "_058246_",
  "_058247_",
  "_058248_",
  "_058249_",
  "_058250_",
  "_058251_",
  "_058252_",
  "_058253_",
  "_058254_",
  "_058255_",
  "_058256_",
  "_058257_",
  "_058258_",
  "_058259_",
  "_058260_",
  "_058261_",
  "_058262_",
  "_058263_",
  "_058264_",
  "_058265_",
  "_058266_",
  "_058267_",
  "_058268_",
  "_058269_",
  "_058270_",
  "_058271_",
  "_058272_",
  "_058273_",
  "_058274_",
  "_058275_",
  "_058276_",
  "_058277_",
  "_058278_",
  "_058279_",
  "_058280_",
  "_058281_",
  "_058282_",
  "_058283_",
  "_058284_",
  "_058285_",
  "_058286_",
  "_058287_",
  "_058288_",
  "_058289_",
  "_058290_",
  "_058291_",
  "_058292_",
  "_058293_",
  "_058294_",
  "_058295_",
  "_058296_",
  "_058297_",
  "_058298_",
  "_058299_",
  "_058300_",
  "_058301_",
  "_058302_",
  "_058303_",
  "_058304_",
  "_058305_",
  "_058306_",
  "_058307_",
  "_058308_",
  "_058309_",
  "_058310_",
  "_058311_",
  "_058312_",
  "_058313_",
  "_058314_",
  "_058315_",
  "_058316_",
  "_058317_",
  "_058318_",
  "_058319_",
  "_058320_",
  "_058321_",
  "_058322_",
  "_058323_",
  "_058324_",
  "_058325_",
  "_058326_",
  "_058327_",
  "_058328_",
  "_058329_",
  "_058330_",
  "_058331_",
  "_058332_",
  "_058333_",
  "_058334_",
  "_058335_",
  "_058336_",
  "_058337_",
  "_058338_",
  "_058339_",
  "_058340_",
  "_058341_",
  "_058342_",
  "_058343_",
  "_058344_",
  "_058345_",
  "_058346_",
  "_058347_",
  "_058348_",
  "_058349_",
  "_058350_",
  "_058351_",
  "_058352_",
  "_058353_",
  "_058354_",
  "_058355_",
  "_058357_",
  "_058358_",
  "_058359_",
  "_058360_",
  "_058361_",
  "_058362_",
  "_058363_",
  "_058364_",
  "_058365_",
  "_058366_",
  "_058367_",
  "_058368_",
  "_058369_",
  "_058370_",
  "_058371_",
  "_058372_",
  "_058373_",
  "_058374_",
  "_058375_",
  "_058376_",
  "_058377_",
  "_058378_",
  "_058379_",
  "_058380_",
  "_058381_",
  "_058382_",
  "_058383_",
  "_058384_",
  "_058385_",
  "_058386_",
  "_058387_",
  "_058388_",
  "_058389_",
  "_058390_",
  "_058391_",
  "_058392_",
  "_058393_",
  "_058394_",
  "_058395_",
  "_058396_",
  "_058397_",
  "_058398_",
  "_058399_",
  "_058400_",
  "_058401_",
  "_058402_",
  "_058403_",
  "_058404_",
  "_058405_",
  "_058406_",
  "_058407_",
  "_058408_",
  "_058409_",
  "_058410_",
  "_058411_",
  "_058412_",
  "_058413_",
  "_058414_",
  "_058415_",
  "_058416_",
  "_058417_",
  "_058418_",
  "_058419_",
  "_058420_",
  "_058421_",
  "_058422_",
  "_058423_",
  "_058424_",
  "_058425_",
  "_058426_",
  "_058427_",
  "_058428_",
  "_058429_",
  "_058430_",
  "_058431_",
  "_058432_",
  "_058433_",
  "_058434_",
  "_058435_",
  "_058436_",
  "_058437_",
  "_058438_",
  "_058439_",
  "_058440_",
  "_058441_",
  "_058442_",
  "_058443_",
  "_058444_",
  "_058445_",
  "_058446_",
  "_058447_",
  "_058448_",
  "_058449_",
  "_058450_",
  "_058451_",
  "_058452_",
  "_058453_",
  "_058454_",
  "_058455_",
  "_058456_",
  "_058457_",
  "_058458_",
  "_058459_",
  "_058460_",
  "_058461_",
  "_058462_",
  "_058463_",
  "_058464_",
  "_058465_",
  "_058466_",
  "_058467_",
  "_058468_",
  "_058469_",
  "_058470_",
  "_058471_",
  "_058472_",
  "_058473_",
  "_058474_",
  "_058475_",
  "_058476_",
  "_058477_",
  "_058478_",
  "_058479_",
  "_058480_",
  "_058481_",
  "_058482_",
  "_058483_",
  "_058484_",
  "_058485_",
  "_058486_",
  "_058488_",
  "_087807_",
  "_087808_",
  "_087809_",
  "_087810_",
  "_087811_",
  "_087812_",
  "_087813_",
  "_087814_",
  "_087815_",
  "_087816_",
  "_087817_",
  "_087818_",
  "_087819_",
  "_087820_",
  "_087821_",
  "_087822_",
  "_087823_",
  "_087824_",
  "_087825_",
  "_087826_",
  "_089143_",
  "_089152_",
  "_089157_",
  "_089158_",
  "_089159_",
  "_089160_",
  "_089161_",
  "_089162_",
  "_089164_",
  "_089165_",
  "_089192_",
  "_089200_",
  "_089201_",
  "_089202_",
  "_089205_",
  "_089206_",
  "_089207_",
  "_089208_",
  "_089209_",
  "_089210_",
  "_089211_",
  "_089212_",
  "_089213_",
  "_089218_",
  "_089229_",
  "_089234_",
  "_089235_",
  "_089236_",
  "_089237_",
  "_089238_",
  "_089240_",
  "_089241_",
  "_089816_",
  "_089817_",
  "_089818_",
  "_089824_",
  "_089825_",
  "_089833_",
  "_089850_",
  "_089851_",
  "_089852_",
  "_089853_",
  "_089854_",
  "_089855_",
  "_089856_",
  "_089857_",
  "_089858_",
  "_089883_",
  "_089884_",
  "_089886_",
  "_089887_",
  "_089888_",
  "_089889_",
  "_089890_",
  "_089891_",
  "_089892_",
  "_089893_",
  "_089894_",
  "_089983_",
  "rebuffer10942",
  "rebuffer10960",
  "rebuffer10962",
  "rebuffer10963",
  "rebuffer10964",
  "rebuffer10965",
  "rebuffer10967",
  "rebuffer10968",
  "rebuffer10969",
  "rebuffer10971",
  "rebuffer10972",
  "rebuffer10973",
  "rebuffer10974",
  "rebuffer10975",
  "rebuffer10976",
  "rebuffer10985",
  "rebuffer10987",
  "rebuffer10988",
  "rebuffer10989",
  "rebuffer10990",
  "rebuffer10991",
  "rebuffer10992",
  "rebuffer10993",
  "rebuffer10994",
  "rebuffer10995",
  "rebuffer10996",
  "rebuffer10997",
  "rebuffer10998",
  "rebuffer10999",
  "rebuffer11000",
  "rebuffer11001",
  "rebuffer11003",
  "rebuffer11004",
  "rebuffer11005",
  "rebuffer11006",
  "rebuffer11007",
  "rebuffer11008",
  "rebuffer11009",
  "rebuffer11011",
  "rebuffer11012",
  "rebuffer11013",
  "rebuffer11014",
  "rebuffer11016",
  "rebuffer11017",
  "rebuffer11018",
  "rebuffer11019",
  "rebuffer11020",
  "rebuffer11021",
  "rebuffer11022",
  "rebuffer11023",
  "rebuffer11026",
  "rebuffer11112",
  "rebuffer11114",
  "rebuffer11115",
  "rebuffer11116",
  "rebuffer11117",
  "rebuffer11118",
  "rebuffer11119",
  "rebuffer11120",
  "rebuffer11121",
  "rebuffer11122",
  "rebuffer11123",
  "rebuffer11124",
  "rebuffer11125",
  "rebuffer11126",
  "rebuffer11128",
  "rebuffer11129",
  "rebuffer11131",
  "rebuffer11132",
  "rebuffer11133",
  "rebuffer11134",
  "rebuffer11135",
  "rebuffer11136",
  "rebuffer11137",
  "rebuffer11139",
  "rebuffer11140",
  "rebuffer11141",
  "rebuffer11142",
  "rebuffer11144",
  "rebuffer11145",
  "rebuffer11146",
  "rebuffer11149",
  "rebuffer11150",
  "rebuffer11151",
  "rebuffer11154",
  "rebuffer11157",
  "rebuffer11158",
  "rebuffer11159",
  "rebuffer11160",
  "rebuffer11161",
  "rebuffer11163",
  "rebuffer11164",
  "rebuffer11165",
  "rebuffer11166",
  "rebuffer11168",
  "rebuffer11169",
  "rebuffer11170",
  "rebuffer11171",
  "rebuffer11172",
  "rebuffer11174",
  "rebuffer11175",
  "rebuffer11177",
  "rebuffer11178",
  "rebuffer11179",
  "rebuffer11180",
  "rebuffer11181",
  "rebuffer11182",
  "rebuffer11183",
  "rebuffer15240",
  "rebuffer15241",
  "rebuffer15242",
  "rebuffer15243",
  "rebuffer15244",
  "rebuffer15245",
  "rebuffer16222",
  "rebuffer16328",
  "rebuffer21116",
  "rebuffer21306",
  "rebuffer21307",
  "rebuffer21308",
  "rebuffer21335",
  "rebuffer21336",
  "rebuffer21337",
  "rebuffer21338",
  "rebuffer21340",
  "rebuffer21341",
  "rebuffer21342",
  "rebuffer21343",
  "rebuffer21344",
  "rebuffer21345",
  "rebuffer21347",
  "rebuffer21348",
  "rebuffer21349",
  "rebuffer21350",
  "rebuffer21351",
  "rebuffer21520",
  "rebuffer21633",
  "rebuffer21784",
  "rebuffer21785",
  "rebuffer21827",
  "rebuffer21830",
  "rebuffer21831",
  "rebuffer21832",
  "rebuffer21833",
  "rebuffer21834",
  "rebuffer21835",
  "rebuffer21836",
  "rebuffer21837",
  "rebuffer21838",
  "rebuffer21839",
  "rebuffer21875",
  "rebuffer21876",
  "rebuffer21924",
  "rebuffer21925",
  "rebuffer21926",
  "rebuffer21927",
  "rebuffer21928",
  "rebuffer21929",
  "rebuffer21930",
  "rebuffer21931",
  "rebuffer21932",
  "rebuffer21933",
  "rebuffer21934",
  "rebuffer21935",
  "rebuffer21936",
  "rebuffer21937",
  "rebuffer22003",
  "rebuffer22165",
  "rebuffer22166",
  "rebuffer22167",
  "rebuffer22168",
  "rebuffer22169",
  "rebuffer22170",
  "rebuffer22171",
  "rebuffer22385",
  "rebuffer22386",
  "rebuffer22387",
  "rebuffer22388",
  "rebuffer22591",
  "rebuffer22592",
  "rebuffer22593",
  "rebuffer22594",
  "rebuffer22595",
  "rebuffer22596",
  "rebuffer22597",
  "rebuffer22598",
  "rebuffer585",
  "rebuffer589",
  "rebuffer591",
  "rebuffer635",
  "rebuffer636",
  "rebuffer637",
  "rebuffer638",
  "rebuffer641",
  "rebuffer642",
  "rebuffer643",
  "rebuffer644",
  "rebuffer647",
  "rebuffer648",
  "rebuffer649",
  "rebuffer650",
  "rebuffer651",
  "rebuffer654",
  "rebuffer655",
  "rebuffer656",
  "rebuffer657",
  "rebuffer658",
  "remap31662",
]
