# supply feed points, one a bump site on every top-layer strap of the block pins;
# written by scripts/power_sources.py from the routed DEF, 50 um apart along each strap
[power]
sources.VDD = [["M9", 310.680, 20.000], ["M9", 310.680, 70.000], ["M9", 310.680, 120.000], ["M9", 310.680, 170.000], ["M9", 310.680, 220.000], ["M9", 299.880, 20.000], ["M9", 299.880, 70.000], ["M9", 299.880, 120.000], ["M9", 299.880, 170.000], ["M9", 299.880, 220.000], ["M9", 289.080, 20.000], ["M9", 289.080, 70.000], ["M9", 289.080, 120.000], ["M9", 289.080, 170.000], ["M9", 289.080, 220.000], ["M9", 278.280, 20.000], ["M9", 278.280, 70.000], ["M9", 278.280, 120.000], ["M9", 278.280, 170.000], ["M9", 278.280, 220.000], ["M9", 267.480, 20.000], ["M9", 267.480, 70.000], ["M9", 267.480, 120.000], ["M9", 267.480, 170.000], ["M9", 267.480, 220.000], ["M9", 256.680, 20.000], ["M9", 256.680, 70.000], ["M9", 256.680, 120.000], ["M9", 256.680, 170.000], ["M9", 256.680, 220.000], ["M9", 245.880, 20.000], ["M9", 245.880, 70.000], ["M9", 245.880, 120.000], ["M9", 245.880, 170.000], ["M9", 245.880, 220.000], ["M9", 235.080, 20.000], ["M9", 235.080, 70.000], ["M9", 235.080, 120.000], ["M9", 235.080, 170.000], ["M9", 235.080, 220.000], ["M9", 224.280, 20.000], ["M9", 224.280, 70.000], ["M9", 224.280, 120.000], ["M9", 224.280, 170.000], ["M9", 224.280, 220.000], ["M9", 213.480, 20.000], ["M9", 213.480, 70.000], ["M9", 213.480, 120.000], ["M9", 213.480, 170.000], ["M9", 213.480, 220.000], ["M9", 202.680, 20.000], ["M9", 202.680, 70.000], ["M9", 202.680, 120.000], ["M9", 202.680, 170.000], ["M9", 202.680, 220.000], ["M9", 191.880, 20.000], ["M9", 191.880, 70.000], ["M9", 191.880, 120.000], ["M9", 191.880, 170.000], ["M9", 191.880, 220.000], ["M9", 181.080, 20.000], ["M9", 181.080, 70.000], ["M9", 181.080, 120.000], ["M9", 181.080, 170.000], ["M9", 181.080, 220.000], ["M9", 170.280, 20.000], ["M9", 170.280, 70.000], ["M9", 170.280, 120.000], ["M9", 170.280, 170.000], ["M9", 170.280, 220.000], ["M9", 159.480, 20.000], ["M9", 159.480, 70.000], ["M9", 159.480, 120.000], ["M9", 159.480, 170.000], ["M9", 159.480, 220.000], ["M9", 148.680, 20.000], ["M9", 148.680, 70.000], ["M9", 148.680, 120.000], ["M9", 148.680, 170.000], ["M9", 148.680, 220.000], ["M9", 137.880, 20.000], ["M9", 137.880, 70.000], ["M9", 137.880, 120.000], ["M9", 137.880, 170.000], ["M9", 137.880, 220.000], ["M9", 127.080, 20.000], ["M9", 127.080, 70.000], ["M9", 127.080, 120.000], ["M9", 127.080, 170.000], ["M9", 127.080, 220.000], ["M9", 116.280, 20.000], ["M9", 116.280, 70.000], ["M9", 116.280, 120.000], ["M9", 116.280, 170.000], ["M9", 116.280, 220.000], ["M9", 105.480, 20.000], ["M9", 105.480, 70.000], ["M9", 105.480, 120.000], ["M9", 105.480, 170.000], ["M9", 105.480, 220.000], ["M9", 94.680, 20.000], ["M9", 94.680, 70.000], ["M9", 94.680, 120.000], ["M9", 94.680, 170.000], ["M9", 94.680, 220.000], ["M9", 83.880, 20.000], ["M9", 83.880, 70.000], ["M9", 83.880, 120.000], ["M9", 83.880, 170.000], ["M9", 83.880, 220.000], ["M9", 73.080, 20.000], ["M9", 73.080, 70.000], ["M9", 73.080, 120.000], ["M9", 73.080, 170.000], ["M9", 73.080, 220.000], ["M9", 62.280, 20.000], ["M9", 62.280, 70.000], ["M9", 62.280, 120.000], ["M9", 62.280, 170.000], ["M9", 62.280, 220.000], ["M9", 51.480, 20.000], ["M9", 51.480, 70.000], ["M9", 51.480, 120.000], ["M9", 51.480, 170.000], ["M9", 51.480, 220.000], ["M9", 40.680, 20.000], ["M9", 40.680, 70.000], ["M9", 40.680, 120.000], ["M9", 40.680, 170.000], ["M9", 40.680, 220.000], ["M9", 29.880, 20.000], ["M9", 29.880, 70.000], ["M9", 29.880, 120.000], ["M9", 29.880, 170.000], ["M9", 29.880, 220.000], ["M9", 19.080, 20.000], ["M9", 19.080, 70.000], ["M9", 19.080, 120.000], ["M9", 19.080, 170.000], ["M9", 19.080, 220.000], ["M9", 8.280, 20.000], ["M9", 8.280, 70.000], ["M9", 8.280, 120.000], ["M9", 8.280, 170.000], ["M9", 8.280, 220.000]]
sources.VSS = [["M9", 307.480, 20.000], ["M9", 307.480, 70.000], ["M9", 307.480, 120.000], ["M9", 307.480, 170.000], ["M9", 307.480, 220.000], ["M9", 296.680, 20.000], ["M9", 296.680, 70.000], ["M9", 296.680, 120.000], ["M9", 296.680, 170.000], ["M9", 296.680, 220.000], ["M9", 285.880, 20.000], ["M9", 285.880, 70.000], ["M9", 285.880, 120.000], ["M9", 285.880, 170.000], ["M9", 285.880, 220.000], ["M9", 275.080, 20.000], ["M9", 275.080, 70.000], ["M9", 275.080, 120.000], ["M9", 275.080, 170.000], ["M9", 275.080, 220.000], ["M9", 264.280, 20.000], ["M9", 264.280, 70.000], ["M9", 264.280, 120.000], ["M9", 264.280, 170.000], ["M9", 264.280, 220.000], ["M9", 253.480, 20.000], ["M9", 253.480, 70.000], ["M9", 253.480, 120.000], ["M9", 253.480, 170.000], ["M9", 253.480, 220.000], ["M9", 242.680, 20.000], ["M9", 242.680, 70.000], ["M9", 242.680, 120.000], ["M9", 242.680, 170.000], ["M9", 242.680, 220.000], ["M9", 231.880, 20.000], ["M9", 231.880, 70.000], ["M9", 231.880, 120.000], ["M9", 231.880, 170.000], ["M9", 231.880, 220.000], ["M9", 221.080, 20.000], ["M9", 221.080, 70.000], ["M9", 221.080, 120.000], ["M9", 221.080, 170.000], ["M9", 221.080, 220.000], ["M9", 210.280, 20.000], ["M9", 210.280, 70.000], ["M9", 210.280, 120.000], ["M9", 210.280, 170.000], ["M9", 210.280, 220.000], ["M9", 199.480, 20.000], ["M9", 199.480, 70.000], ["M9", 199.480, 120.000], ["M9", 199.480, 170.000], ["M9", 199.480, 220.000], ["M9", 188.680, 20.000], ["M9", 188.680, 70.000], ["M9", 188.680, 120.000], ["M9", 188.680, 170.000], ["M9", 188.680, 220.000], ["M9", 177.880, 20.000], ["M9", 177.880, 70.000], ["M9", 177.880, 120.000], ["M9", 177.880, 170.000], ["M9", 177.880, 220.000], ["M9", 167.080, 20.000], ["M9", 167.080, 70.000], ["M9", 167.080, 120.000], ["M9", 167.080, 170.000], ["M9", 167.080, 220.000], ["M9", 156.280, 20.000], ["M9", 156.280, 70.000], ["M9", 156.280, 120.000], ["M9", 156.280, 170.000], ["M9", 156.280, 220.000], ["M9", 145.480, 20.000], ["M9", 145.480, 70.000], ["M9", 145.480, 120.000], ["M9", 145.480, 170.000], ["M9", 145.480, 220.000], ["M9", 134.680, 20.000], ["M9", 134.680, 70.000], ["M9", 134.680, 120.000], ["M9", 134.680, 170.000], ["M9", 134.680, 220.000], ["M9", 123.880, 20.000], ["M9", 123.880, 70.000], ["M9", 123.880, 120.000], ["M9", 123.880, 170.000], ["M9", 123.880, 220.000], ["M9", 113.080, 20.000], ["M9", 113.080, 70.000], ["M9", 113.080, 120.000], ["M9", 113.080, 170.000], ["M9", 113.080, 220.000], ["M9", 102.280, 20.000], ["M9", 102.280, 70.000], ["M9", 102.280, 120.000], ["M9", 102.280, 170.000], ["M9", 102.280, 220.000], ["M9", 91.480, 20.000], ["M9", 91.480, 70.000], ["M9", 91.480, 120.000], ["M9", 91.480, 170.000], ["M9", 91.480, 220.000], ["M9", 80.680, 20.000], ["M9", 80.680, 70.000], ["M9", 80.680, 120.000], ["M9", 80.680, 170.000], ["M9", 80.680, 220.000], ["M9", 69.880, 20.000], ["M9", 69.880, 70.000], ["M9", 69.880, 120.000], ["M9", 69.880, 170.000], ["M9", 69.880, 220.000], ["M9", 59.080, 20.000], ["M9", 59.080, 70.000], ["M9", 59.080, 120.000], ["M9", 59.080, 170.000], ["M9", 59.080, 220.000], ["M9", 48.280, 20.000], ["M9", 48.280, 70.000], ["M9", 48.280, 120.000], ["M9", 48.280, 170.000], ["M9", 48.280, 220.000], ["M9", 37.480, 20.000], ["M9", 37.480, 70.000], ["M9", 37.480, 120.000], ["M9", 37.480, 170.000], ["M9", 37.480, 220.000], ["M9", 26.680, 20.000], ["M9", 26.680, 70.000], ["M9", 26.680, 120.000], ["M9", 26.680, 170.000], ["M9", 26.680, 220.000], ["M9", 15.880, 20.000], ["M9", 15.880, 70.000], ["M9", 15.880, 120.000], ["M9", 15.880, 170.000], ["M9", 15.880, 220.000], ["M9", 5.080, 20.000], ["M9", 5.080, 70.000], ["M9", 5.080, 120.000], ["M9", 5.080, 170.000], ["M9", 5.080, 220.000]]
