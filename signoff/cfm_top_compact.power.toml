# supply feed points, one a bump site on every top-layer strap of the block pins;
# written by scripts/power_sources.py from the routed DEF, 50 um apart along each strap, the rows centred on the die
[power]
sources.VDD = [["M9", 278.280, 10.295], ["M9", 278.280, 60.295], ["M9", 278.280, 110.295], ["M9", 278.280, 160.295], ["M9", 278.280, 210.295], ["M9", 267.480, 10.295], ["M9", 267.480, 60.295], ["M9", 267.480, 110.295], ["M9", 267.480, 160.295], ["M9", 267.480, 210.295], ["M9", 256.680, 10.295], ["M9", 256.680, 60.295], ["M9", 256.680, 110.295], ["M9", 256.680, 160.295], ["M9", 256.680, 210.295], ["M9", 245.880, 10.295], ["M9", 245.880, 60.295], ["M9", 245.880, 110.295], ["M9", 245.880, 160.295], ["M9", 245.880, 210.295], ["M9", 235.080, 10.295], ["M9", 235.080, 60.295], ["M9", 235.080, 110.295], ["M9", 235.080, 160.295], ["M9", 235.080, 210.295], ["M9", 224.280, 10.295], ["M9", 224.280, 60.295], ["M9", 224.280, 110.295], ["M9", 224.280, 160.295], ["M9", 224.280, 210.295], ["M9", 213.480, 10.295], ["M9", 213.480, 60.295], ["M9", 213.480, 110.295], ["M9", 213.480, 160.295], ["M9", 213.480, 210.295], ["M9", 202.680, 10.295], ["M9", 202.680, 60.295], ["M9", 202.680, 110.295], ["M9", 202.680, 160.295], ["M9", 202.680, 210.295], ["M9", 191.880, 10.295], ["M9", 191.880, 60.295], ["M9", 191.880, 110.295], ["M9", 191.880, 160.295], ["M9", 191.880, 210.295], ["M9", 181.080, 10.295], ["M9", 181.080, 60.295], ["M9", 181.080, 110.295], ["M9", 181.080, 160.295], ["M9", 181.080, 210.295], ["M9", 170.280, 10.295], ["M9", 170.280, 60.295], ["M9", 170.280, 110.295], ["M9", 170.280, 160.295], ["M9", 170.280, 210.295], ["M9", 159.480, 10.295], ["M9", 159.480, 60.295], ["M9", 159.480, 110.295], ["M9", 159.480, 160.295], ["M9", 159.480, 210.295], ["M9", 148.680, 10.295], ["M9", 148.680, 60.295], ["M9", 148.680, 110.295], ["M9", 148.680, 160.295], ["M9", 148.680, 210.295], ["M9", 137.880, 10.295], ["M9", 137.880, 60.295], ["M9", 137.880, 110.295], ["M9", 137.880, 160.295], ["M9", 137.880, 210.295], ["M9", 127.080, 10.295], ["M9", 127.080, 60.295], ["M9", 127.080, 110.295], ["M9", 127.080, 160.295], ["M9", 127.080, 210.295], ["M9", 116.280, 10.295], ["M9", 116.280, 60.295], ["M9", 116.280, 110.295], ["M9", 116.280, 160.295], ["M9", 116.280, 210.295], ["M9", 105.480, 10.295], ["M9", 105.480, 60.295], ["M9", 105.480, 110.295], ["M9", 105.480, 160.295], ["M9", 105.480, 210.295], ["M9", 94.680, 10.295], ["M9", 94.680, 60.295], ["M9", 94.680, 110.295], ["M9", 94.680, 160.295], ["M9", 94.680, 210.295], ["M9", 83.880, 10.295], ["M9", 83.880, 60.295], ["M9", 83.880, 110.295], ["M9", 83.880, 160.295], ["M9", 83.880, 210.295], ["M9", 73.080, 10.295], ["M9", 73.080, 60.295], ["M9", 73.080, 110.295], ["M9", 73.080, 160.295], ["M9", 73.080, 210.295], ["M9", 62.280, 10.295], ["M9", 62.280, 60.295], ["M9", 62.280, 110.295], ["M9", 62.280, 160.295], ["M9", 62.280, 210.295], ["M9", 51.480, 10.295], ["M9", 51.480, 60.295], ["M9", 51.480, 110.295], ["M9", 51.480, 160.295], ["M9", 51.480, 210.295], ["M9", 40.680, 10.295], ["M9", 40.680, 60.295], ["M9", 40.680, 110.295], ["M9", 40.680, 160.295], ["M9", 40.680, 210.295], ["M9", 29.880, 10.295], ["M9", 29.880, 60.295], ["M9", 29.880, 110.295], ["M9", 29.880, 160.295], ["M9", 29.880, 210.295], ["M9", 19.080, 10.295], ["M9", 19.080, 60.295], ["M9", 19.080, 110.295], ["M9", 19.080, 160.295], ["M9", 19.080, 210.295], ["M9", 8.280, 10.295], ["M9", 8.280, 60.295], ["M9", 8.280, 110.295], ["M9", 8.280, 160.295], ["M9", 8.280, 210.295]]
sources.VSS = [["M9", 275.080, 10.295], ["M9", 275.080, 60.295], ["M9", 275.080, 110.295], ["M9", 275.080, 160.295], ["M9", 275.080, 210.295], ["M9", 264.280, 10.295], ["M9", 264.280, 60.295], ["M9", 264.280, 110.295], ["M9", 264.280, 160.295], ["M9", 264.280, 210.295], ["M9", 253.480, 10.295], ["M9", 253.480, 60.295], ["M9", 253.480, 110.295], ["M9", 253.480, 160.295], ["M9", 253.480, 210.295], ["M9", 242.680, 10.295], ["M9", 242.680, 60.295], ["M9", 242.680, 110.295], ["M9", 242.680, 160.295], ["M9", 242.680, 210.295], ["M9", 231.880, 10.295], ["M9", 231.880, 60.295], ["M9", 231.880, 110.295], ["M9", 231.880, 160.295], ["M9", 231.880, 210.295], ["M9", 221.080, 10.295], ["M9", 221.080, 60.295], ["M9", 221.080, 110.295], ["M9", 221.080, 160.295], ["M9", 221.080, 210.295], ["M9", 210.280, 10.295], ["M9", 210.280, 60.295], ["M9", 210.280, 110.295], ["M9", 210.280, 160.295], ["M9", 210.280, 210.295], ["M9", 199.480, 10.295], ["M9", 199.480, 60.295], ["M9", 199.480, 110.295], ["M9", 199.480, 160.295], ["M9", 199.480, 210.295], ["M9", 188.680, 10.295], ["M9", 188.680, 60.295], ["M9", 188.680, 110.295], ["M9", 188.680, 160.295], ["M9", 188.680, 210.295], ["M9", 177.880, 10.295], ["M9", 177.880, 60.295], ["M9", 177.880, 110.295], ["M9", 177.880, 160.295], ["M9", 177.880, 210.295], ["M9", 167.080, 10.295], ["M9", 167.080, 60.295], ["M9", 167.080, 110.295], ["M9", 167.080, 160.295], ["M9", 167.080, 210.295], ["M9", 156.280, 10.295], ["M9", 156.280, 60.295], ["M9", 156.280, 110.295], ["M9", 156.280, 160.295], ["M9", 156.280, 210.295], ["M9", 145.480, 10.295], ["M9", 145.480, 60.295], ["M9", 145.480, 110.295], ["M9", 145.480, 160.295], ["M9", 145.480, 210.295], ["M9", 134.680, 10.295], ["M9", 134.680, 60.295], ["M9", 134.680, 110.295], ["M9", 134.680, 160.295], ["M9", 134.680, 210.295], ["M9", 123.880, 10.295], ["M9", 123.880, 60.295], ["M9", 123.880, 110.295], ["M9", 123.880, 160.295], ["M9", 123.880, 210.295], ["M9", 113.080, 10.295], ["M9", 113.080, 60.295], ["M9", 113.080, 110.295], ["M9", 113.080, 160.295], ["M9", 113.080, 210.295], ["M9", 102.280, 10.295], ["M9", 102.280, 60.295], ["M9", 102.280, 110.295], ["M9", 102.280, 160.295], ["M9", 102.280, 210.295], ["M9", 91.480, 10.295], ["M9", 91.480, 60.295], ["M9", 91.480, 110.295], ["M9", 91.480, 160.295], ["M9", 91.480, 210.295], ["M9", 80.680, 10.295], ["M9", 80.680, 60.295], ["M9", 80.680, 110.295], ["M9", 80.680, 160.295], ["M9", 80.680, 210.295], ["M9", 69.880, 10.295], ["M9", 69.880, 60.295], ["M9", 69.880, 110.295], ["M9", 69.880, 160.295], ["M9", 69.880, 210.295], ["M9", 59.080, 10.295], ["M9", 59.080, 60.295], ["M9", 59.080, 110.295], ["M9", 59.080, 160.295], ["M9", 59.080, 210.295], ["M9", 48.280, 10.295], ["M9", 48.280, 60.295], ["M9", 48.280, 110.295], ["M9", 48.280, 160.295], ["M9", 48.280, 210.295], ["M9", 37.480, 10.295], ["M9", 37.480, 60.295], ["M9", 37.480, 110.295], ["M9", 37.480, 160.295], ["M9", 37.480, 210.295], ["M9", 26.680, 10.295], ["M9", 26.680, 60.295], ["M9", 26.680, 110.295], ["M9", 26.680, 160.295], ["M9", 26.680, 210.295], ["M9", 15.880, 10.295], ["M9", 15.880, 60.295], ["M9", 15.880, 110.295], ["M9", 15.880, 160.295], ["M9", 15.880, 210.295], ["M9", 5.080, 10.295], ["M9", 5.080, 60.295], ["M9", 5.080, 110.295], ["M9", 5.080, 160.295], ["M9", 5.080, 210.295]]
