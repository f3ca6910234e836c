# written by scripts/eco_frozen.py from build/bbm_channel_timeout/patch.cells
[frozen]
start = "build/bbm_channel/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_21575_", "_21576_", "_21577_", "_21578_", "_21579_", "_21580_", "_21581_", "_21582_", "_21583_", "_21584_", "_21585_", "_21586_", "_21587_", "_21588_", "_21589_", "_21590_", "_21591_", "_21592_", "_21593_", "_21594_", "_21595_", "_21596_", "_21597_", "_21598_", "_21599_", "_21600_", "_21601_", "_21602_", "_21603_", "_21604_", "_21605_", "_21606_", "_21607_", "_21608_", "_21609_", "_21610_", "_21611_", "_21612_", "_21613_", "_21614_", "_21615_", "_21616_", "_21617_", "_21618_", "_21619_", "_21620_", "_21621_", "_21622_", "_21623_", "_21624_", "_21625_", "_21626_", "_21627_", "_21628_", "_21629_", "_21630_", "_21631_", "_21632_", "_21633_", "_21634_", "_21635_", "_21636_", "_21637_", "_21638_", "_21639_", "_21640_", "_21641_", "_21642_", "_21643_", "_21644_", "_21645_", "_21646_", "_21647_", "_21648_", "_21649_", "_21650_", "_21651_", "_21652_", "_21653_", "_21654_", "_21655_", "_21656_", "_21657_", "_21658_", "_21659_", "_21660_", "_21661_", "_21668_", "_21669_", "_21670_", "_21671_", "_21672_", "_21673_", "_21674_", "_21675_", "_21676_", "_21677_", "_21678_", "_21679_", "_21680_", "_21681_", "_21682_", "_21683_", "_21684_", "_21685_", "_21686_", "_21687_", "_21688_", "_21689_", "_21690_", "_21691_", "_21692_", "_21693_", "_21694_", "_21695_", "_21696_", "_21697_", "_21698_", "_21699_", "_21700_", "_21701_", "_21702_", "_21703_", "_21704_", "_21705_", "_21706_", "_21707_", "_21708_", "_21709_", "_21710_", "_21711_", "_21712_", "_21713_", "_21714_", "_21715_", "_21716_", "_21717_", "_21718_", "_21719_", "_21720_", "_21721_", "_21722_", "_21723_", "_21724_", "_21725_", "_21726_", "_21727_", "_21728_", "_21729_", "_21730_", "_21731_", "_21732_", "_21733_", "_21734_", "_21735_", "_21736_", "_21737_", "_21738_", "_21739_", "_21740_", "_21741_", "_21742_", "_21743_", "_21744_", "_21745_", "_21746_", "_21747_", "_21754_", "_21755_", "_21756_", "_21757_", "_21758_", "_21759_", "_21760_", "_21761_", "_21762_", "_21763_", "_21764_", "_21765_", "_21766_", "_21767_", "_21768_", "_21769_", "_21770_", "_21771_", "_21772_", "_21773_", "_21774_", "_21775_", "_21776_", "_21777_", "_21778_", "_21779_", "_21780_", "_21781_", "_21782_", "_21783_", "_21784_", "_21785_", "_21786_", "_21787_", "_21788_", "_21789_", "_21790_", "_21791_", "_21792_", "_21793_", "_21794_", "_21795_", "_21796_", "_21797_", "_21798_", "_21799_", "_21800_", "_21801_", "_21802_", "_21803_", "_21804_", "_21805_", "_21806_", "_21807_", "_21808_", "_21809_", "_21810_", "_21811_", "_21812_", "_21813_", "_21814_", "_21815_", "_21816_", "_21817_", "_21818_", "_21819_", "_21820_", "_21821_", "_21822_", "_21823_", "_21824_", "_21825_", "_21826_", "_21827_", "_21828_", "_21829_", "_21830_", "_21831_", "_21832_", "_21833_", "_21834_", "_21835_", "_21836_", "_21837_", "_21838_", "_21846_", "_21847_", "_21848_", "_21849_", "_21850_", "_21851_", "_21852_", "_21853_", "_21854_", "_21855_", "_21856_", "_21857_", "_21858_", "_21859_", "_21860_", "_21861_", "_21862_", "_21863_", "_21864_", "_21865_", "_21866_", "_21867_", "_21868_", "_21869_", "_21870_", "_21871_", "_21872_", "_21873_", "_21874_", "_21875_", "_21876_", "_21877_", "_21878_", "_21879_", "_21880_", "_21881_", "_21882_", "_21883_", "_21884_", "_21885_", "_21886_", "_21887_", "_21888_", "_21889_", "_21890_", "_21891_", "_21892_", "_21893_", "_21894_", "_21895_", "_21896_", "_21897_", "_21898_", "_21899_", "_21900_", "_21901_", "_21902_", "_21903_", "_21904_", "_21905_", "_21906_", "_21907_", "_21908_", "_21909_", "_21910_", "_21911_", "_21912_", "_21913_", "_21914_", "_21915_", "_21916_", "_21917_", "_21918_", "_21919_", "_21920_", "_21921_", "_21922_", "_21923_", "_21924_", "_21925_", "_21926_", "_21927_", "_21928_", "fanout8073", "place6683", "place6936", "place6941", "place6942", "place6943", "place6944", "place6945", "place6946", "place6947", "place6948", "place6950", "place6951"]
reason = "the 348 cells under except are gates of the changed registers' old cones, which nothing reads once the patch has copied the new cones in, and the patch removes 6 antenna diodes of those gates as well; it adds 427 cells and no flop"
