include = "signoff/fold_lane.limits.toml"
design = "designs/fold_lane.json"

[files]
synth = "build/fold_lane/synth.v"
def = "build/eco2/fold_lane/eco2.def"
gds = "build/eco2/fold_lane/final.gds"

# RELEASED DATABASE
# The ECO starts from the released lane's routed database. It removes hold
# cells and joins their nets, gives SLVT cells the LVT cell of the same
# footprint, and adds repair cells only where timing then misses.
[frozen]
start = "build/fold_lane/route.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
# The except list is written by scripts/frozen_except.py from the stage's
# list of removed cells (build/eco2/fold_lane/reports/eco2_removed.txt),
# and make eco2-results checks it against that list.
except = [
  "hold10000",
  "hold10001",
  "hold10002",
  "hold10003",
  "hold10004",
  "hold10006",
  "hold10007",
  "hold10008",
  "hold10009",
  "hold10010",
  "hold10011",
  "hold10012",
  "hold10013",
  "hold10014",
  "hold10015",
  "hold10016",
  "hold10017",
  "hold10018",
  "hold10019",
  "hold10020",
  "hold10021",
  "hold10022",
  "hold10024",
  "hold10025",
  "hold10026",
  "hold10027",
  "hold10028",
  "hold10030",
  "hold10031",
  "hold10032",
  "hold10033",
  "hold4564",
  "hold4565",
  "hold4566",
  "hold4567",
  "hold4568",
  "hold4569",
  "hold4570",
  "hold4572",
  "hold4574",
  "hold4576",
  "hold4578",
  "hold4580",
  "hold4582",
  "hold4584",
  "hold4585",
  "hold4586",
  "hold4588",
  "hold4589",
  "hold4590",
  "hold4592",
  "hold4593",
  "hold4594",
  "hold4596",
  "hold4597",
  "hold4599",
  "hold4600",
  "hold4602",
  "hold4606",
  "hold4607",
  "hold4612",
  "hold4615",
  "hold4616",
  "hold4618",
  "hold4619",
  "hold4624",
  "hold4626",
  "hold4627",
  "hold4630",
  "hold4631",
  "hold4633",
  "hold4634",
  "hold4635",
  "hold4637",
  "hold4639",
  "hold4641",
  "hold4643",
  "hold4644",
  "hold4645",
  "hold4646",
  "hold4652",
  "hold4654",
  "hold4657",
  "hold4658",
  "hold4659",
  "hold4666",
  "hold4667",
  "hold4671",
  "hold4673",
  "hold4676",
  "hold4687",
  "hold4688",
  "hold4689",
  "hold4690",
  "hold4691",
  "hold4692",
  "hold4694",
  "hold4696",
  "hold4698",
  "hold4700",
  "hold4702",
  "hold4704",
  "hold4706",
  "hold4708",
  "hold4710",
  "hold4712",
  "hold4713",
  "hold4714",
  "hold4716",
  "hold4718",
  "hold4720",
  "hold4722",
  "hold4724",
  "hold4726",
  "hold4728",
  "hold4730",
  "hold4732",
  "hold4734",
  "hold4736",
  "hold4738",
  "hold4739",
  "hold4740",
  "hold4742",
  "hold4744",
  "hold4746",
  "hold4748",
  "hold4750",
  "hold4752",
  "hold4754",
  "hold4756",
  "hold4758",
  "hold4760",
  "hold4762",
  "hold4764",
  "hold4766",
  "hold4768",
  "hold4770",
  "hold4772",
  "hold4774",
  "hold4776",
  "hold4778",
  "hold4780",
  "hold4782",
  "hold4784",
  "hold4786",
  "hold4788",
  "hold4790",
  "hold4792",
  "hold4794",
  "hold4796",
  "hold4798",
  "hold4800",
  "hold4802",
  "hold4804",
  "hold4806",
  "hold4808",
  "hold4810",
  "hold4812",
  "hold4814",
  "hold4816",
  "hold4818",
  "hold4820",
  "hold4822",
  "hold4824",
  "hold4826",
  "hold4828",
  "hold4830",
  "hold4832",
  "hold4834",
  "hold4836",
  "hold4838",
  "hold4840",
  "hold4842",
  "hold4844",
  "hold4846",
  "hold4848",
  "hold4850",
  "hold4852",
  "hold4854",
  "hold4856",
  "hold4858",
  "hold4860",
  "hold4862",
  "hold4864",
  "hold4866",
  "hold4868",
  "hold4870",
  "hold4872",
  "hold4874",
  "hold4876",
  "hold4878",
  "hold4880",
  "hold4882",
  "hold4884",
  "hold4886",
  "hold4888",
  "hold4890",
  "hold4892",
  "hold4894",
  "hold4896",
  "hold4898",
  "hold4900",
  "hold4902",
  "hold4904",
  "hold4906",
  "hold4908",
  "hold4910",
  "hold4912",
  "hold4914",
  "hold4916",
  "hold4918",
  "hold4920",
  "hold4922",
  "hold4924",
  "hold4926",
  "hold4928",
  "hold4930",
  "hold4932",
  "hold4934",
  "hold4936",
  "hold4938",
  "hold4940",
  "hold4942",
  "hold4944",
  "hold4946",
  "hold4948",
  "hold4950",
  "hold4952",
  "hold4954",
  "hold4956",
  "hold4958",
  "hold4960",
  "hold4962",
  "hold4964",
  "hold4966",
  "hold4968",
  "hold4970",
  "hold4972",
  "hold4974",
  "hold4976",
  "hold4978",
  "hold4980",
  "hold4982",
  "hold4984",
  "hold4986",
  "hold4988",
  "hold4990",
  "hold4992",
  "hold4994",
  "hold4996",
  "hold4998",
  "hold5000",
  "hold5002",
  "hold5004",
  "hold5006",
  "hold5008",
  "hold5010",
  "hold5012",
  "hold5014",
  "hold5016",
  "hold5018",
  "hold5020",
  "hold5022",
  "hold5024",
  "hold5026",
  "hold5028",
  "hold5030",
  "hold5032",
  "hold5034",
  "hold5036",
  "hold5038",
  "hold5040",
  "hold5042",
  "hold5044",
  "hold5046",
  "hold5048",
  "hold5050",
  "hold5052",
  "hold5054",
  "hold5056",
  "hold5058",
  "hold5060",
  "hold5062",
  "hold5064",
  "hold5066",
  "hold5068",
  "hold5070",
  "hold5072",
  "hold5074",
  "hold5076",
  "hold5078",
  "hold5080",
  "hold5082",
  "hold5084",
  "hold5086",
  "hold5088",
  "hold5090",
  "hold5092",
  "hold5094",
  "hold5096",
  "hold5098",
  "hold5100",
  "hold5102",
  "hold5104",
  "hold5106",
  "hold5108",
  "hold5110",
  "hold5112",
  "hold5114",
  "hold5116",
  "hold5118",
  "hold5120",
  "hold5122",
  "hold5124",
  "hold5126",
  "hold5128",
  "hold5130",
  "hold5132",
  "hold5134",
  "hold5136",
  "hold5138",
  "hold5140",
  "hold5142",
  "hold5144",
  "hold5146",
  "hold5148",
  "hold5150",
  "hold5152",
  "hold5154",
  "hold5156",
  "hold5158",
  "hold5160",
  "hold5162",
  "hold5164",
  "hold5166",
  "hold5168",
  "hold5170",
  "hold5172",
  "hold5174",
  "hold5176",
  "hold5178",
  "hold5180",
  "hold5182",
  "hold5184",
  "hold5186",
  "hold5188",
  "hold5190",
  "hold5192",
  "hold5194",
  "hold5196",
  "hold5198",
  "hold5200",
  "hold5202",
  "hold5204",
  "hold5206",
  "hold5208",
  "hold5210",
  "hold5212",
  "hold5214",
  "hold5216",
  "hold5218",
  "hold5220",
  "hold5222",
  "hold5224",
  "hold5226",
  "hold5228",
  "hold5230",
  "hold5232",
  "hold5234",
  "hold5236",
  "hold5238",
  "hold5240",
  "hold5242",
  "hold5244",
  "hold5246",
  "hold5248",
  "hold5250",
  "hold5252",
  "hold5254",
  "hold5256",
  "hold5258",
  "hold5260",
  "hold5262",
  "hold5264",
  "hold5266",
  "hold5268",
  "hold5270",
  "hold5272",
  "hold5274",
  "hold5276",
  "hold5278",
  "hold5280",
  "hold5282",
  "hold5284",
  "hold5286",
  "hold5288",
  "hold5290",
  "hold5292",
  "hold5294",
  "hold5296",
  "hold5298",
  "hold5300",
  "hold5302",
  "hold5304",
  "hold5306",
  "hold5308",
  "hold5310",
  "hold5312",
  "hold5314",
  "hold5316",
  "hold5318",
  "hold5320",
  "hold5322",
  "hold5324",
  "hold5326",
  "hold5328",
  "hold5330",
  "hold5332",
  "hold5334",
  "hold5336",
  "hold5338",
  "hold5340",
  "hold5342",
  "hold5344",
  "hold5346",
  "hold5348",
  "hold5350",
  "hold5352",
  "hold5354",
  "hold5356",
  "hold5358",
  "hold5360",
  "hold5362",
  "hold5364",
  "hold5366",
  "hold5368",
  "hold5370",
  "hold5372",
  "hold5374",
  "hold5376",
  "hold5378",
  "hold5380",
  "hold5382",
  "hold5384",
  "hold5386",
  "hold5388",
  "hold5390",
  "hold5392",
  "hold5394",
  "hold5396",
  "hold5398",
  "hold5400",
  "hold5402",
  "hold5404",
  "hold5406",
  "hold5408",
  "hold5410",
  "hold5412",
  "hold5414",
  "hold5416",
  "hold5418",
  "hold5420",
  "hold5422",
  "hold5424",
  "hold5426",
  "hold5428",
  "hold5430",
  "hold5432",
  "hold5434",
  "hold5436",
  "hold5438",
  "hold5440",
  "hold5442",
  "hold5444",
  "hold5446",
  "hold5448",
  "hold5450",
  "hold5452",
  "hold5454",
  "hold5456",
  "hold5458",
  "hold5460",
  "hold5462",
  "hold5464",
  "hold5466",
  "hold5468",
  "hold5470",
  "hold5472",
  "hold5474",
  "hold5476",
  "hold5478",
  "hold5480",
  "hold5482",
  "hold5484",
  "hold5486",
  "hold5488",
  "hold5490",
  "hold5492",
  "hold5494",
  "hold5496",
  "hold5498",
  "hold5500",
  "hold5502",
  "hold5504",
  "hold5506",
  "hold5508",
  "hold5510",
  "hold5512",
  "hold5514",
  "hold5516",
  "hold5518",
  "hold5520",
  "hold5522",
  "hold5524",
  "hold5526",
  "hold5528",
  "hold5530",
  "hold5532",
  "hold5534",
  "hold5536",
  "hold5538",
  "hold5540",
  "hold5542",
  "hold5544",
  "hold5546",
  "hold5548",
  "hold5550",
  "hold5552",
  "hold5554",
  "hold5556",
  "hold5558",
  "hold5560",
  "hold5562",
  "hold5564",
  "hold5566",
  "hold5568",
  "hold5570",
  "hold5572",
  "hold5574",
  "hold5576",
  "hold5578",
  "hold5580",
  "hold5582",
  "hold5584",
  "hold5586",
  "hold5588",
  "hold5590",
  "hold5592",
  "hold5594",
  "hold5596",
  "hold5598",
  "hold5600",
  "hold5602",
  "hold5604",
  "hold5606",
  "hold5608",
  "hold5610",
  "hold5612",
  "hold5614",
  "hold5616",
  "hold5618",
  "hold5620",
  "hold5622",
  "hold5624",
  "hold5626",
  "hold5628",
  "hold5630",
  "hold5632",
  "hold5634",
  "hold5636",
  "hold5638",
  "hold5640",
  "hold5642",
  "hold5644",
  "hold5646",
  "hold5648",
  "hold5650",
  "hold5652",
  "hold5654",
  "hold5656",
  "hold5658",
  "hold5660",
  "hold5662",
  "hold5664",
  "hold5666",
  "hold5668",
  "hold5670",
  "hold5672",
  "hold5674",
  "hold5676",
  "hold5678",
  "hold5680",
  "hold5682",
  "hold5684",
  "hold5686",
  "hold5688",
  "hold5690",
  "hold5692",
  "hold5694",
  "hold5696",
  "hold5698",
  "hold5700",
  "hold5702",
  "hold5704",
  "hold5706",
  "hold5708",
  "hold5710",
  "hold5712",
  "hold5714",
  "hold5716",
  "hold5718",
  "hold5720",
  "hold5722",
  "hold5724",
  "hold5726",
  "hold5728",
  "hold5730",
  "hold5732",
  "hold5734",
  "hold5736",
  "hold5738",
  "hold5740",
  "hold5742",
  "hold5744",
  "hold5746",
  "hold5748",
  "hold5750",
  "hold5752",
  "hold5754",
  "hold5756",
  "hold5758",
  "hold5760",
  "hold5762",
  "hold5764",
  "hold5766",
  "hold5768",
  "hold5770",
  "hold5772",
  "hold5774",
  "hold5776",
  "hold5778",
  "hold5780",
  "hold5782",
  "hold5784",
  "hold5786",
  "hold5788",
  "hold5790",
  "hold5792",
  "hold5794",
  "hold5796",
  "hold5798",
  "hold5800",
  "hold5802",
  "hold5804",
  "hold5806",
  "hold5808",
  "hold5810",
  "hold5812",
  "hold5814",
  "hold5816",
  "hold5818",
  "hold5820",
  "hold5822",
  "hold5824",
  "hold5826",
  "hold5828",
  "hold5830",
  "hold5832",
  "hold5834",
  "hold5836",
  "hold5838",
  "hold5840",
  "hold5842",
  "hold5844",
  "hold5846",
  "hold5848",
  "hold5850",
  "hold5852",
  "hold5854",
  "hold5856",
  "hold5858",
  "hold5860",
  "hold5861",
  "hold5862",
  "hold5864",
  "hold5866",
  "hold5867",
  "hold5869",
  "hold5870",
  "hold5873",
  "hold5876",
  "hold5880",
  "hold5884",
  "hold5886",
  "hold5897",
  "hold5898",
  "hold5899",
  "hold5900",
  "hold5901",
  "hold5902",
  "hold5907",
  "hold5908",
  "hold5909",
  "hold5914",
  "hold5916",
  "hold5917",
  "hold5918",
  "hold5919",
  "hold5920",
  "hold5921",
  "hold5922",
  "hold5923",
  "hold5924",
  "hold5926",
  "hold5927",
  "hold5928",
  "hold5929",
  "hold5930",
  "hold5931",
  "hold5932",
  "hold5933",
  "hold5934",
  "hold5936",
  "hold5938",
  "hold5939",
  "hold5940",
  "hold5941",
  "hold5944",
  "hold5945",
  "hold5946",
  "hold5947",
  "hold5948",
  "hold5949",
  "hold5950",
  "hold5951",
  "hold5952",
  "hold5953",
  "hold5954",
  "hold5955",
  "hold5956",
  "hold5958",
  "hold5959",
  "hold5960",
  "hold5961",
  "hold5962",
  "hold5963",
  "hold5964",
  "hold5965",
  "hold5966",
  "hold5967",
  "hold5968",
  "hold5969",
  "hold5970",
  "hold5971",
  "hold5972",
  "hold5973",
  "hold5974",
  "hold5975",
  "hold5976",
  "hold5977",
  "hold5978",
  "hold5979",
  "hold5980",
  "hold5981",
  "hold5982",
  "hold5983",
  "hold5984",
  "hold7186",
  "hold7188",
  "hold7190",
  "hold7192",
  "hold7194",
  "hold7196",
  "hold7198",
  "hold7200",
  "hold7202",
  "hold7204",
  "hold7206",
  "hold7208",
  "hold7210",
  "hold7212",
  "hold7214",
  "hold7216",
  "hold7218",
  "hold7220",
  "hold7222",
  "hold7224",
  "hold7226",
  "hold7228",
  "hold7230",
  "hold7232",
  "hold7234",
  "hold7236",
  "hold7238",
  "hold7240",
  "hold7242",
  "hold7244",
  "hold7246",
  "hold7248",
  "hold7250",
  "hold7252",
  "hold7254",
  "hold7256",
  "hold7258",
  "hold7260",
  "hold7262",
  "hold7264",
  "hold7266",
  "hold7268",
  "hold7270",
  "hold7272",
  "hold7274",
  "hold7276",
  "hold7278",
  "hold7280",
  "hold7282",
  "hold7284",
  "hold7286",
  "hold7288",
  "hold7290",
  "hold7292",
  "hold7294",
  "hold7296",
  "hold7298",
  "hold7300",
  "hold7302",
  "hold7304",
  "hold7306",
  "hold7308",
  "hold7310",
  "hold7312",
  "hold7314",
  "hold7316",
  "hold7318",
  "hold7320",
  "hold7322",
  "hold7324",
  "hold7326",
  "hold7328",
  "hold7330",
  "hold7332",
  "hold7334",
  "hold7336",
  "hold7338",
  "hold7340",
  "hold7342",
  "hold7344",
  "hold7346",
  "hold7348",
  "hold7350",
  "hold7352",
  "hold7354",
  "hold7356",
  "hold7358",
  "hold7360",
  "hold7362",
  "hold7364",
  "hold7366",
  "hold7368",
  "hold7370",
  "hold7372",
  "hold7374",
  "hold7376",
  "hold7378",
  "hold7380",
  "hold7382",
  "hold7384",
  "hold7386",
  "hold7388",
  "hold7390",
  "hold7392",
  "hold7394",
  "hold7396",
  "hold7398",
  "hold7400",
  "hold7402",
  "hold7404",
  "hold7406",
  "hold7408",
  "hold7410",
  "hold7412",
  "hold7414",
  "hold7416",
  "hold7418",
  "hold7420",
  "hold7422",
  "hold7424",
  "hold7426",
  "hold7428",
  "hold7430",
  "hold7432",
  "hold7434",
  "hold7436",
  "hold7438",
  "hold7440",
  "hold7442",
  "hold7444",
  "hold7446",
  "hold7448",
  "hold7450",
  "hold7452",
  "hold7454",
  "hold7456",
  "hold7458",
  "hold7460",
  "hold7462",
  "hold7464",
  "hold7466",
  "hold7468",
  "hold7470",
  "hold7472",
  "hold7474",
  "hold7476",
  "hold7478",
  "hold7480",
  "hold7482",
  "hold7484",
  "hold7486",
  "hold7488",
  "hold7490",
  "hold7492",
  "hold7494",
  "hold7496",
  "hold7498",
  "hold7500",
  "hold7502",
  "hold7504",
  "hold7506",
  "hold7508",
  "hold7510",
  "hold7512",
  "hold7514",
  "hold7516",
  "hold7518",
  "hold7520",
  "hold7522",
  "hold7524",
  "hold7526",
  "hold7528",
  "hold7530",
  "hold7532",
  "hold7534",
  "hold7536",
  "hold7538",
  "hold7540",
  "hold8207",
  "hold8209",
  "hold8211",
  "hold8213",
  "hold8215",
  "hold8217",
  "hold8219",
  "hold8221",
  "hold8223",
  "hold8225",
  "hold8227",
  "hold8229",
  "hold8231",
  "hold8233",
  "hold8235",
  "hold8237",
  "hold8239",
  "hold8241",
  "hold8243",
  "hold8245",
  "hold8247",
  "hold8249",
  "hold8251",
  "hold8253",
  "hold8255",
  "hold8257",
  "hold8259",
  "hold8261",
  "hold8263",
  "hold8265",
  "hold8267",
  "hold8269",
  "hold8271",
  "hold8273",
  "hold8275",
  "hold8277",
  "hold8279",
  "hold8281",
  "hold8283",
  "hold8285",
  "hold8287",
  "hold8289",
  "hold8291",
  "hold8293",
  "hold8295",
  "hold8297",
  "hold8299",
  "hold8301",
  "hold8303",
  "hold8305",
  "hold8307",
  "hold8309",
  "hold8311",
  "hold8313",
  "hold8315",
  "hold8317",
  "hold8319",
  "hold8321",
  "hold8323",
  "hold8325",
  "hold8327",
  "hold8329",
  "hold8331",
  "hold8333",
  "hold8335",
  "hold8337",
  "hold8339",
  "hold8341",
  "hold8343",
  "hold8345",
  "hold8347",
  "hold8349",
  "hold8351",
  "hold8353",
  "hold8355",
  "hold8357",
  "hold8359",
  "hold8361",
  "hold8363",
  "hold8365",
  "hold8367",
  "hold8369",
  "hold8371",
  "hold8373",
  "hold8375",
  "hold8377",
  "hold8379",
  "hold8381",
  "hold8383",
  "hold8385",
  "hold8387",
  "hold8389",
  "hold8391",
  "hold8393",
  "hold8395",
  "hold8397",
  "hold8399",
  "hold8401",
  "hold8403",
  "hold8405",
  "hold8407",
  "hold8409",
  "hold8411",
  "hold8413",
  "hold8415",
  "hold8417",
  "hold8419",
  "hold8421",
  "hold8423",
  "hold8425",
  "hold8427",
  "hold8429",
  "hold8431",
  "hold8433",
  "hold8435",
  "hold8437",
  "hold8439",
  "hold8441",
  "hold8443",
  "hold8445",
  "hold8447",
  "hold8449",
  "hold8451",
  "hold8453",
  "hold8455",
  "hold8457",
  "hold8459",
  "hold8461",
  "hold8463",
  "hold8465",
  "hold8467",
  "hold8469",
  "hold8471",
  "hold8473",
  "hold8475",
  "hold8477",
  "hold8479",
  "hold8481",
  "hold8483",
  "hold8485",
  "hold8487",
  "hold8489",
  "hold8491",
  "hold8493",
  "hold8495",
  "hold8497",
  "hold8499",
  "hold8501",
  "hold8503",
  "hold8505",
  "hold8507",
  "hold8509",
  "hold8511",
  "hold8513",
  "hold8515",
  "hold8517",
  "hold8519",
  "hold8521",
  "hold8523",
  "hold8525",
  "hold8527",
  "hold8529",
  "hold8531",
  "hold8533",
  "hold8535",
  "hold8537",
  "hold8539",
  "hold8541",
  "hold8543",
  "hold8545",
  "hold8547",
  "hold8549",
  "hold8551",
  "hold8553",
  "hold8555",
  "hold8557",
  "hold8559",
  "hold8561",
  "hold8563",
  "hold8565",
  "hold8567",
  "hold8569",
  "hold8571",
  "hold8573",
  "hold8575",
  "hold8577",
  "hold8579",
  "hold8581",
  "hold8583",
  "hold8585",
  "hold8587",
  "hold8589",
  "hold8591",
  "hold8593",
  "hold8595",
  "hold8597",
  "hold8599",
  "hold8601",
  "hold8603",
  "hold8605",
  "hold8607",
  "hold8609",
  "hold8611",
  "hold8613",
  "hold8615",
  "hold8617",
  "hold8619",
  "hold8621",
  "hold8623",
  "hold8625",
  "hold8627",
  "hold8629",
  "hold8631",
  "hold8633",
  "hold8635",
  "hold8637",
  "hold8639",
  "hold8641",
  "hold8643",
  "hold8645",
  "hold8647",
  "hold8649",
  "hold8651",
  "hold8653",
  "hold8655",
  "hold8657",
  "hold8659",
  "hold8661",
  "hold8663",
  "hold8665",
  "hold8667",
  "hold8669",
  "hold8671",
  "hold8673",
  "hold8675",
  "hold8677",
  "hold8679",
  "hold8681",
  "hold8683",
  "hold8685",
  "hold8687",
  "hold8689",
  "hold8691",
  "hold8693",
  "hold8695",
  "hold8697",
  "hold8699",
  "hold8701",
  "hold8703",
  "hold8705",
  "hold8707",
  "hold8709",
  "hold8711",
  "hold8713",
  "hold8715",
  "hold8717",
  "hold8719",
  "hold8721",
  "hold8723",
  "hold8725",
  "hold8727",
  "hold8729",
  "hold8731",
  "hold8733",
  "hold8735",
  "hold8737",
  "hold8739",
  "hold8741",
  "hold8743",
  "hold8745",
  "hold8747",
  "hold8749",
  "hold8751",
  "hold8753",
  "hold8755",
  "hold8757",
  "hold8759",
  "hold8761",
  "hold8763",
  "hold8765",
  "hold8767",
  "hold8769",
  "hold8771",
  "hold8773",
  "hold8775",
  "hold8777",
  "hold8779",
  "hold8781",
  "hold8783",
  "hold8785",
  "hold8786",
  "hold8787",
  "hold8788",
  "hold8789",
  "hold8790",
  "hold8791",
  "hold8793",
  "hold8795",
  "hold8797",
  "hold8799",
  "hold8801",
  "hold8802",
  "hold8803",
  "hold8804",
  "hold8805",
  "hold8807",
  "hold8809",
  "hold8811",
  "hold8812",
  "hold8813",
  "hold8815",
  "hold8816",
  "hold8817",
  "hold8818",
  "hold8819",
  "hold8821",
  "hold8822",
  "hold8823",
  "hold8824",
  "hold8840",
  "hold8845",
  "hold8848",
  "hold8857",
  "hold8861",
  "hold8873",
  "hold8875",
  "hold8881",
  "hold8882",
  "hold8885",
  "hold8886",
  "hold8887",
  "hold8890",
  "hold8892",
  "hold8893",
  "hold8894",
  "hold8895",
  "hold8896",
  "hold8900",
  "hold8901",
  "hold8902",
  "hold8903",
  "hold8905",
  "hold8907",
  "hold8909",
  "hold8911",
  "hold8916",
  "hold8917",
  "hold8918",
  "hold8920",
  "hold8922",
  "hold8923",
  "hold8924",
  "hold8925",
  "hold8926",
  "hold8927",
  "hold8928",
  "hold8929",
  "hold8931",
  "hold8932",
  "hold8933",
  "hold8934",
  "hold8935",
  "hold8936",
  "hold8937",
  "hold8938",
  "hold8939",
  "hold8940",
  "hold8941",
  "hold8942",
  "hold8943",
  "hold8946",
  "hold8947",
  "hold8948",
  "hold8949",
  "hold8950",
  "hold8951",
  "hold8952",
  "hold8953",
  "hold8955",
  "hold8956",
  "hold8957",
  "hold8958",
  "hold8959",
  "hold8960",
  "hold8961",
  "hold8962",
  "hold8963",
  "hold8964",
  "hold8965",
  "hold8966",
  "hold8967",
  "hold8968",
  "hold8969",
  "hold8970",
  "hold8971",
  "hold8972",
  "hold8974",
  "hold8975",
  "hold8976",
  "hold8977",
  "hold8978",
  "hold8979",
  "hold8980",
  "hold8981",
  "hold8982",
  "hold8983",
  "hold8984",
  "hold8985",
  "hold8986",
  "hold8987",
  "hold8988",
  "hold8989",
  "hold8990",
  "hold8991",
  "hold8992",
  "hold8993",
  "hold8994",
  "hold8995",
  "hold8996",
  "hold8997",
  "hold8998",
  "hold8999",
  "hold9000",
  "hold9001",
  "hold9002",
  "hold9003",
  "hold9004",
  "hold9005",
  "hold9006",
  "hold9007",
  "hold9008",
  "hold9009",
  "hold9010",
  "hold9011",
  "hold9012",
  "hold9013",
  "hold9014",
  "hold9015",
  "hold9016",
  "hold9017",
  "hold9018",
  "hold9019",
  "hold9020",
  "hold9021",
  "hold9022",
  "hold9023",
  "hold9024",
  "hold9025",
  "hold9026",
  "hold9027",
  "hold9028",
  "hold9029",
  "hold9030",
  "hold9031",
  "hold9032",
  "hold9033",
  "hold9034",
  "hold9035",
  "hold9036",
  "hold9037",
  "hold9038",
  "hold9039",
  "hold9040",
  "hold9041",
  "hold9042",
  "hold9043",
  "hold9044",
  "hold9045",
  "hold9046",
  "hold9047",
  "hold9048",
  "hold9049",
  "hold9050",
  "hold9051",
  "hold9055",
  "hold9056",
  "hold9058",
  "hold9080",
  "hold9089",
  "hold9091",
  "hold9096",
  "hold9100",
  "hold9103",
  "hold9104",
  "hold9106",
  "hold9108",
  "hold9111",
  "hold9112",
  "hold9116",
  "hold9119",
  "hold9122",
  "hold9124",
  "hold9125",
  "hold9127",
  "hold9128",
  "hold9129",
  "hold9132",
  "hold9133",
  "hold9134",
  "hold9135",
  "hold9136",
  "hold9137",
  "hold9138",
  "hold9139",
  "hold9140",
  "hold9141",
  "hold9506",
  "hold9507",
  "hold9508",
  "hold9509",
  "hold9510",
  "hold9511",
  "hold9512",
  "hold9513",
  "hold9514",
  "hold9515",
  "hold9516",
  "hold9517",
  "hold9518",
  "hold9519",
  "hold9520",
  "hold9521",
  "hold9522",
  "hold9523",
  "hold9524",
  "hold9525",
  "hold9526",
  "hold9527",
  "hold9528",
  "hold9529",
  "hold9530",
  "hold9531",
  "hold9532",
  "hold9533",
  "hold9535",
  "hold9536",
  "hold9537",
  "hold9538",
  "hold9539",
  "hold9540",
  "hold9541",
  "hold9542",
  "hold9543",
  "hold9544",
  "hold9545",
  "hold9546",
  "hold9547",
  "hold9548",
  "hold9549",
  "hold9550",
  "hold9551",
  "hold9552",
  "hold9553",
  "hold9554",
  "hold9555",
  "hold9556",
  "hold9557",
  "hold9558",
  "hold9559",
  "hold9560",
  "hold9561",
  "hold9562",
  "hold9563",
  "hold9564",
  "hold9565",
  "hold9566",
  "hold9567",
  "hold9568",
  "hold9569",
  "hold9570",
  "hold9571",
  "hold9572",
  "hold9573",
  "hold9574",
  "hold9575",
  "hold9576",
  "hold9577",
  "hold9578",
  "hold9579",
  "hold9580",
  "hold9581",
  "hold9582",
  "hold9583",
  "hold9584",
  "hold9585",
  "hold9586",
  "hold9587",
  "hold9588",
  "hold9589",
  "hold9590",
  "hold9591",
  "hold9592",
  "hold9594",
  "hold9595",
  "hold9596",
  "hold9598",
  "hold9599",
  "hold9600",
  "hold9601",
  "hold9602",
  "hold9603",
  "hold9604",
  "hold9605",
  "hold9606",
  "hold9607",
  "hold9608",
  "hold9609",
  "hold9610",
  "hold9611",
  "hold9612",
  "hold9613",
  "hold9614",
  "hold9615",
  "hold9616",
  "hold9617",
  "hold9618",
  "hold9619",
  "hold9620",
  "hold9621",
  "hold9622",
  "hold9623",
  "hold9624",
  "hold9625",
  "hold9626",
  "hold9627",
  "hold9628",
  "hold9629",
  "hold9630",
  "hold9631",
  "hold9632",
  "hold9633",
  "hold9634",
  "hold9635",
  "hold9636",
  "hold9637",
  "hold9638",
  "hold9639",
  "hold9640",
  "hold9641",
  "hold9642",
  "hold9643",
  "hold9644",
  "hold9645",
  "hold9646",
  "hold9647",
  "hold9648",
  "hold9649",
  "hold9650",
  "hold9651",
  "hold9652",
  "hold9653",
  "hold9654",
  "hold9655",
  "hold9656",
  "hold9657",
  "hold9658",
  "hold9659",
  "hold9660",
  "hold9661",
  "hold9662",
  "hold9663",
  "hold9664",
  "hold9665",
  "hold9666",
  "hold9667",
  "hold9668",
  "hold9669",
  "hold9670",
  "hold9671",
  "hold9672",
  "hold9673",
  "hold9675",
  "hold9676",
  "hold9677",
  "hold9678",
  "hold9679",
  "hold9680",
  "hold9682",
  "hold9684",
  "hold9685",
  "hold9686",
  "hold9688",
  "hold9689",
  "hold9690",
  "hold9691",
  "hold9692",
  "hold9693",
  "hold9694",
  "hold9695",
  "hold9696",
  "hold9697",
  "hold9698",
  "hold9699",
  "hold9700",
  "hold9701",
  "hold9702",
  "hold9703",
  "hold9704",
  "hold9705",
  "hold9706",
  "hold9707",
  "hold9708",
  "hold9709",
  "hold9711",
  "hold9712",
  "hold9713",
  "hold9714",
  "hold9715",
  "hold9716",
  "hold9717",
  "hold9718",
  "hold9719",
  "hold9720",
  "hold9721",
  "hold9722",
  "hold9723",
  "hold9724",
  "hold9725",
  "hold9726",
  "hold9727",
  "hold9728",
  "hold9729",
  "hold9730",
  "hold9731",
  "hold9732",
  "hold9733",
  "hold9734",
  "hold9735",
  "hold9736",
  "hold9737",
  "hold9738",
  "hold9739",
  "hold9740",
  "hold9741",
  "hold9742",
  "hold9743",
  "hold9744",
  "hold9745",
  "hold9746",
  "hold9747",
  "hold9748",
  "hold9749",
  "hold9750",
  "hold9751",
  "hold9752",
  "hold9753",
  "hold9754",
  "hold9755",
  "hold9756",
  "hold9757",
  "hold9758",
  "hold9759",
  "hold9760",
  "hold9761",
  "hold9762",
  "hold9763",
  "hold9764",
  "hold9765",
  "hold9766",
  "hold9767",
  "hold9768",
  "hold9769",
  "hold9770",
  "hold9771",
  "hold9772",
  "hold9773",
  "hold9774",
  "hold9775",
  "hold9776",
  "hold9777",
  "hold9778",
  "hold9779",
  "hold9780",
  "hold9781",
  "hold9782",
  "hold9783",
  "hold9784",
  "hold9785",
  "hold9786",
  "hold9787",
  "hold9788",
  "hold9789",
  "hold9790",
  "hold9791",
  "hold9792",
  "hold9793",
  "hold9794",
  "hold9795",
  "hold9797",
  "hold9798",
  "hold9799",
  "hold9801",
  "hold9802",
  "hold9804",
  "hold9805",
  "hold9806",
  "hold9807",
  "hold9809",
  "hold9810",
  "hold9811",
  "hold9812",
  "hold9813",
  "hold9814",
  "hold9815",
  "hold9816",
  "hold9817",
  "hold9818",
  "hold9819",
  "hold9820",
  "hold9821",
  "hold9822",
  "hold9823",
  "hold9824",
  "hold9825",
  "hold9826",
  "hold9827",
  "hold9828",
  "hold9829",
  "hold9830",
  "hold9831",
  "hold9832",
  "hold9833",
  "hold9834",
  "hold9835",
  "hold9836",
  "hold9837",
  "hold9838",
  "hold9839",
  "hold9840",
  "hold9841",
  "hold9842",
  "hold9844",
  "hold9845",
  "hold9846",
  "hold9847",
  "hold9848",
  "hold9849",
  "hold9850",
  "hold9852",
  "hold9853",
  "hold9854",
  "hold9855",
  "hold9856",
  "hold9857",
  "hold9858",
  "hold9859",
  "hold9860",
  "hold9861",
  "hold9862",
  "hold9863",
  "hold9864",
  "hold9865",
  "hold9866",
  "hold9867",
  "hold9868",
  "hold9869",
  "hold9870",
  "hold9871",
  "hold9872",
  "hold9873",
  "hold9874",
  "hold9875",
  "hold9876",
  "hold9877",
  "hold9878",
  "hold9879",
  "hold9880",
  "hold9881",
  "hold9882",
  "hold9884",
  "hold9885",
  "hold9886",
  "hold9887",
  "hold9888",
  "hold9889",
  "hold9890",
  "hold9891",
  "hold9892",
  "hold9893",
  "hold9894",
  "hold9895",
  "hold9896",
  "hold9897",
  "hold9898",
  "hold9899",
  "hold9900",
  "hold9901",
  "hold9902",
  "hold9903",
  "hold9904",
  "hold9905",
  "hold9906",
  "hold9907",
  "hold9908",
  "hold9909",
  "hold9910",
  "hold9911",
  "hold9912",
  "hold9913",
  "hold9914",
  "hold9915",
  "hold9916",
  "hold9917",
  "hold9918",
  "hold9919",
  "hold9920",
  "hold9921",
  "hold9922",
  "hold9923",
  "hold9924",
  "hold9925",
  "hold9926",
  "hold9927",
  "hold9928",
  "hold9929",
  "hold9930",
  "hold9931",
  "hold9932",
  "hold9933",
  "hold9934",
  "hold9935",
  "hold9936",
  "hold9937",
  "hold9938",
  "hold9939",
  "hold9941",
  "hold9942",
  "hold9943",
  "hold9944",
  "hold9945",
  "hold9948",
  "hold9949",
  "hold9951",
  "hold9952",
  "hold9953",
  "hold9954",
  "hold9955",
  "hold9956",
  "hold9957",
  "hold9958",
  "hold9959",
  "hold9960",
  "hold9961",
  "hold9962",
  "hold9963",
  "hold9964",
  "hold9965",
  "hold9966",
  "hold9969",
  "hold9970",
  "hold9971",
  "hold9972",
  "hold9973",
  "hold9974",
  "hold9975",
  "hold9976",
  "hold9977",
  "hold9978",
  "hold9979",
  "hold9980",
  "hold9981",
  "hold9982",
  "hold9985",
  "hold9986",
  "hold9987",
  "hold9988",
  "hold9989",
  "hold9990",
  "hold9991",
  "hold9992",
  "hold9993",
  "hold9994",
  "hold9995",
  "hold9996",
  "hold9997",
  "hold9998",
  "hold9999"
]
reason = "the ECO removes the hold cells that the lane's budgeted minimum input delays make needless (ECO 2 note, Stage rules); every other released cell stays in place"

# The lane's constraints of ECO 2, patched from the released ones
[[mode]]
name = "func"
sdc = ["build/eco2/src/constraints/fold_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco2/src/constraints/fold_lane.sdc"]

# PORT BUDGETS
# Each input group's minimum delay is the budget of the ECO 2 constraints,
# the top's earliest arrival less a margin.
[[timing.port]]
name = "gather_data*"
modes = ["func"]
input_ns = [0.025, 0.408]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "gather_data*"
modes = ["shift"]
input_ns = [0.025, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "gather_beta*"
modes = ["func"]
input_ns = [0.030, 0.408]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "gather_beta*"
modes = ["shift"]
input_ns = [0.030, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "gather_inverse*"
modes = ["func"]
input_ns = [0.020, 0.408]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "gather_inverse*"
modes = ["shift"]
input_ns = [0.020, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "gather_tag*"
modes = ["func"]
input_ns = [0.030, 0.408]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "gather_tag*"
modes = ["shift"]
input_ns = [0.030, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "gather_valid"
modes = ["func"]
input_ns = [0.020, 0.408]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "gather_valid"
modes = ["shift"]
input_ns = [0.020, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "gather_arity8"
modes = ["func"]
input_ns = [0.035, 0.408]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "gather_arity8"
modes = ["shift"]
input_ns = [0.035, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.085, 0.408]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.085, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.065, 0.408]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.065, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.408]
output_ns = [0.0, 0.408]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement"

# The top's memories stand in the bench around the lane
[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[allow]]
what = "unread_input"
names = ["gather_beta[31]", "gather_beta[63]", "gather_beta[95]", "gather_beta[127]", "gather_data[31]", "gather_data[63]", "gather_data[95]", "gather_data[127]", "gather_data[159]", "gather_data[191]", "gather_data[223]", "gather_data[255]", "gather_data[287]", "gather_data[319]", "gather_data[351]", "gather_data[383]", "gather_data[415]", "gather_data[447]", "gather_data[479]", "gather_data[511]", "gather_data[543]", "gather_data[575]", "gather_data[607]", "gather_data[639]", "gather_data[671]", "gather_data[703]", "gather_data[735]", "gather_data[767]", "gather_data[799]", "gather_data[831]", "gather_data[863]", "gather_data[895]", "gather_data[927]", "gather_data[959]", "gather_data[991]", "gather_data[1023]", "gather_inverse[31]", "gather_inverse[63]"]
reason = "every base value on the gather bus is canonical, below p < 2^31, so bit 31 of each 32-bit word is always 0 and the lane does not read it"

# ECO TARGETS
# Bounds from the released layout and the stage's rules; the ECO 2 note
# derives them. The choice removes 1,913 hold cells on the released wires
# and a few more on the joined nets' wires; the repair adds at most one
# cell for each hundred removed.
[[goal]]
figure = "cells_removed"
min = 1913
max = 1950

[[goal]]
figure = "cells_added"
max = 20

# Every released cell is locked in place.
[[goal]]
figure = "cells_moved"
max = 0

# Only SLVT cells off the port paths and the clock nets may take LVT.
[[goal]]
figure = "cells_resized"
max = 5735

# Each removal takes out its output net and changes its input net, and a
# tenth more for the nets freed near the routed pins and the repair's nets.
[[goal]]
figure = "nets_rerouted"
max = 4290

# Release 1.1's figures less the estimated recovery, less 30% of it for
# power and 2% for area.
[[goal]]
figure = "power_mw"
max = 11.667

[[goal]]
figure = "cell_area_um2"
max = 5045.3
