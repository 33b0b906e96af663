# the top's supply bumps, macros, crossings and scan, for release 1.1, for
# each ECO on it and for each speed grade

# supply bumps
# one bump of each rail every 50 um, vss offset by 25 um in both directions,
# each fed at nine points along each of its two M9 straps under the 16 um
# pad. written by make bump-sources from the routed top, which fails while
# these lines differ.
[power]
sources.VDD = [["M9", 15.956, 10.102], ["M9", 15.956, 12.102], ["M9", 15.956, 14.102], ["M9", 15.956, 16.102], ["M9", 15.956, 18.102], ["M9", 15.956, 20.102], ["M9", 15.956, 22.102], ["M9", 15.956, 24.102], ["M9", 15.956, 26.102], ["M9", 21.956, 10.102], ["M9", 21.956, 12.102], ["M9", 21.956, 14.102], ["M9", 21.956, 16.102], ["M9", 21.956, 18.102], ["M9", 21.956, 20.102], ["M9", 21.956, 22.102], ["M9", 21.956, 24.102], ["M9", 21.956, 26.102], ["M9", 15.956, 60.102], ["M9", 15.956, 62.102], ["M9", 15.956, 64.102], ["M9", 15.956, 66.102], ["M9", 15.956, 68.102], ["M9", 15.956, 70.102], ["M9", 15.956, 72.102], ["M9", 15.956, 74.102], ["M9", 15.956, 76.102], ["M9", 21.956, 60.102], ["M9", 21.956, 62.102], ["M9", 21.956, 64.102], ["M9", 21.956, 66.102], ["M9", 21.956, 68.102], ["M9", 21.956, 70.102], ["M9", 21.956, 72.102], ["M9", 21.956, 74.102], ["M9", 21.956, 76.102], ["M9", 15.956, 110.102], ["M9", 15.956, 112.102], ["M9", 15.956, 114.102], ["M9", 15.956, 116.102], ["M9", 15.956, 118.102], ["M9", 15.956, 120.102], ["M9", 15.956, 122.102], ["M9", 15.956, 124.102], ["M9", 15.956, 126.102], ["M9", 21.956, 110.102], ["M9", 21.956, 112.102], ["M9", 21.956, 114.102], ["M9", 21.956, 116.102], ["M9", 21.956, 118.102], ["M9", 21.956, 120.102], ["M9", 21.956, 122.102], ["M9", 21.956, 124.102], ["M9", 21.956, 126.102], ["M9", 15.956, 160.102], ["M9", 15.956, 162.102], ["M9", 15.956, 164.102], ["M9", 15.956, 166.102], ["M9", 15.956, 168.102], ["M9", 15.956, 170.102], ["M9", 15.956, 172.102], ["M9", 21.956, 160.102], ["M9", 21.956, 162.102], ["M9", 21.956, 164.102], ["M9", 21.956, 166.102], ["M9", 21.956, 168.102], ["M9", 21.956, 170.102], ["M9", 21.956, 172.102], ["M9", 65.956, 10.102], ["M9", 65.956, 12.102], ["M9", 65.956, 14.102], ["M9", 65.956, 16.102], ["M9", 65.956, 18.102], ["M9", 65.956, 20.102], ["M9", 65.956, 22.102], ["M9", 65.956, 24.102], ["M9", 65.956, 26.102], ["M9", 71.956, 10.102], ["M9", 71.956, 12.102], ["M9", 71.956, 14.102], ["M9", 71.956, 16.102], ["M9", 71.956, 18.102], ["M9", 71.956, 20.102], ["M9", 71.956, 22.102], ["M9", 71.956, 24.102], ["M9", 71.956, 26.102], ["M9", 65.956, 60.102], ["M9", 65.956, 62.102], ["M9", 65.956, 64.102], ["M9", 65.956, 66.102], ["M9", 65.956, 68.102], ["M9", 65.956, 70.102], ["M9", 65.956, 72.102], ["M9", 65.956, 74.102], ["M9", 65.956, 76.102], ["M9", 71.956, 60.102], ["M9", 71.956, 62.102], ["M9", 71.956, 64.102], ["M9", 71.956, 66.102], ["M9", 71.956, 68.102], ["M9", 71.956, 70.102], ["M9", 71.956, 72.102], ["M9", 71.956, 74.102], ["M9", 71.956, 76.102], ["M9", 65.956, 110.102], ["M9", 65.956, 112.102], ["M9", 65.956, 114.102], ["M9", 65.956, 116.102], ["M9", 65.956, 118.102], ["M9", 65.956, 120.102], ["M9", 65.956, 122.102], ["M9", 65.956, 124.102], ["M9", 65.956, 126.102], ["M9", 71.956, 110.102], ["M9", 71.956, 112.102], ["M9", 71.956, 114.102], ["M9", 71.956, 116.102], ["M9", 71.956, 118.102], ["M9", 71.956, 120.102], ["M9", 71.956, 122.102], ["M9", 71.956, 124.102], ["M9", 71.956, 126.102], ["M9", 65.956, 160.102], ["M9", 65.956, 162.102], ["M9", 65.956, 164.102], ["M9", 65.956, 166.102], ["M9", 65.956, 168.102], ["M9", 65.956, 170.102], ["M9", 65.956, 172.102], ["M9", 71.956, 160.102], ["M9", 71.956, 162.102], ["M9", 71.956, 164.102], ["M9", 71.956, 166.102], ["M9", 71.956, 168.102], ["M9", 71.956, 170.102], ["M9", 71.956, 172.102], ["M9", 115.956, 10.102], ["M9", 115.956, 12.102], ["M9", 115.956, 14.102], ["M9", 115.956, 16.102], ["M9", 115.956, 18.102], ["M9", 115.956, 20.102], ["M9", 115.956, 22.102], ["M9", 115.956, 24.102], ["M9", 115.956, 26.102], ["M9", 121.956, 10.102], ["M9", 121.956, 12.102], ["M9", 121.956, 14.102], ["M9", 121.956, 16.102], ["M9", 121.956, 18.102], ["M9", 121.956, 20.102], ["M9", 121.956, 22.102], ["M9", 121.956, 24.102], ["M9", 121.956, 26.102], ["M9", 115.956, 60.102], ["M9", 115.956, 62.102], ["M9", 115.956, 64.102], ["M9", 115.956, 66.102], ["M9", 115.956, 68.102], ["M9", 115.956, 70.102], ["M9", 115.956, 72.102], ["M9", 115.956, 74.102], ["M9", 115.956, 76.102], ["M9", 121.956, 60.102], ["M9", 121.956, 62.102], ["M9", 121.956, 64.102], ["M9", 121.956, 66.102], ["M9", 121.956, 68.102], ["M9", 121.956, 70.102], ["M9", 121.956, 72.102], ["M9", 121.956, 74.102], ["M9", 121.956, 76.102], ["M9", 115.956, 110.102], ["M9", 115.956, 112.102], ["M9", 115.956, 114.102], ["M9", 115.956, 116.102], ["M9", 115.956, 118.102], ["M9", 115.956, 120.102], ["M9", 115.956, 122.102], ["M9", 115.956, 124.102], ["M9", 115.956, 126.102], ["M9", 121.956, 110.102], ["M9", 121.956, 112.102], ["M9", 121.956, 114.102], ["M9", 121.956, 116.102], ["M9", 121.956, 118.102], ["M9", 121.956, 120.102], ["M9", 121.956, 122.102], ["M9", 121.956, 124.102], ["M9", 121.956, 126.102], ["M9", 115.956, 160.102], ["M9", 115.956, 162.102], ["M9", 115.956, 164.102], ["M9", 115.956, 166.102], ["M9", 115.956, 168.102], ["M9", 115.956, 170.102], ["M9", 115.956, 172.102], ["M9", 121.956, 160.102], ["M9", 121.956, 162.102], ["M9", 121.956, 164.102], ["M9", 121.956, 166.102], ["M9", 121.956, 168.102], ["M9", 121.956, 170.102], ["M9", 121.956, 172.102], ["M9", 165.956, 10.102], ["M9", 165.956, 12.102], ["M9", 165.956, 14.102], ["M9", 165.956, 16.102], ["M9", 165.956, 18.102], ["M9", 165.956, 20.102], ["M9", 165.956, 22.102], ["M9", 165.956, 24.102], ["M9", 165.956, 26.102], ["M9", 171.956, 10.102], ["M9", 171.956, 12.102], ["M9", 171.956, 14.102], ["M9", 171.956, 16.102], ["M9", 171.956, 18.102], ["M9", 171.956, 20.102], ["M9", 171.956, 22.102], ["M9", 171.956, 24.102], ["M9", 171.956, 26.102], ["M9", 165.956, 60.102], ["M9", 165.956, 62.102], ["M9", 165.956, 64.102], ["M9", 165.956, 66.102], ["M9", 165.956, 68.102], ["M9", 165.956, 70.102], ["M9", 165.956, 72.102], ["M9", 165.956, 74.102], ["M9", 165.956, 76.102], ["M9", 171.956, 60.102], ["M9", 171.956, 62.102], ["M9", 171.956, 64.102], ["M9", 171.956, 66.102], ["M9", 171.956, 68.102], ["M9", 171.956, 70.102], ["M9", 171.956, 72.102], ["M9", 171.956, 74.102], ["M9", 171.956, 76.102], ["M9", 165.956, 110.102], ["M9", 165.956, 112.102], ["M9", 165.956, 114.102], ["M9", 165.956, 116.102], ["M9", 165.956, 118.102], ["M9", 165.956, 120.102], ["M9", 165.956, 122.102], ["M9", 165.956, 124.102], ["M9", 165.956, 126.102], ["M9", 171.956, 110.102], ["M9", 171.956, 112.102], ["M9", 171.956, 114.102], ["M9", 171.956, 116.102], ["M9", 171.956, 118.102], ["M9", 171.956, 120.102], ["M9", 171.956, 122.102], ["M9", 171.956, 124.102], ["M9", 171.956, 126.102], ["M9", 165.956, 160.102], ["M9", 165.956, 162.102], ["M9", 165.956, 164.102], ["M9", 165.956, 166.102], ["M9", 165.956, 168.102], ["M9", 165.956, 170.102], ["M9", 165.956, 172.102], ["M9", 171.956, 160.102], ["M9", 171.956, 162.102], ["M9", 171.956, 164.102], ["M9", 171.956, 166.102], ["M9", 171.956, 168.102], ["M9", 171.956, 170.102], ["M9", 171.956, 172.102], ["M9", 215.956, 10.102], ["M9", 215.956, 12.102], ["M9", 215.956, 14.102], ["M9", 215.956, 16.102], ["M9", 215.956, 18.102], ["M9", 215.956, 20.102], ["M9", 215.956, 22.102], ["M9", 215.956, 24.102], ["M9", 215.956, 26.102], ["M9", 221.956, 10.102], ["M9", 221.956, 12.102], ["M9", 221.956, 14.102], ["M9", 221.956, 16.102], ["M9", 221.956, 18.102], ["M9", 221.956, 20.102], ["M9", 221.956, 22.102], ["M9", 221.956, 24.102], ["M9", 221.956, 26.102], ["M9", 215.956, 60.102], ["M9", 215.956, 62.102], ["M9", 215.956, 64.102], ["M9", 215.956, 66.102], ["M9", 215.956, 68.102], ["M9", 215.956, 70.102], ["M9", 215.956, 72.102], ["M9", 215.956, 74.102], ["M9", 215.956, 76.102], ["M9", 221.956, 60.102], ["M9", 221.956, 62.102], ["M9", 221.956, 64.102], ["M9", 221.956, 66.102], ["M9", 221.956, 68.102], ["M9", 221.956, 70.102], ["M9", 221.956, 72.102], ["M9", 221.956, 74.102], ["M9", 221.956, 76.102], ["M9", 215.956, 110.102], ["M9", 215.956, 112.102], ["M9", 215.956, 114.102], ["M9", 215.956, 116.102], ["M9", 215.956, 118.102], ["M9", 215.956, 120.102], ["M9", 215.956, 122.102], ["M9", 215.956, 124.102], ["M9", 215.956, 126.102], ["M9", 221.956, 110.102], ["M9", 221.956, 112.102], ["M9", 221.956, 114.102], ["M9", 221.956, 116.102], ["M9", 221.956, 118.102], ["M9", 221.956, 120.102], ["M9", 221.956, 122.102], ["M9", 221.956, 124.102], ["M9", 221.956, 126.102], ["M9", 215.956, 160.102], ["M9", 215.956, 162.102], ["M9", 215.956, 164.102], ["M9", 215.956, 166.102], ["M9", 215.956, 168.102], ["M9", 215.956, 170.102], ["M9", 215.956, 172.102], ["M9", 221.956, 160.102], ["M9", 221.956, 162.102], ["M9", 221.956, 164.102], ["M9", 221.956, 166.102], ["M9", 221.956, 168.102], ["M9", 221.956, 170.102], ["M9", 221.956, 172.102], ["M9", 265.956, 10.102], ["M9", 265.956, 12.102], ["M9", 265.956, 14.102], ["M9", 265.956, 16.102], ["M9", 265.956, 18.102], ["M9", 265.956, 20.102], ["M9", 265.956, 22.102], ["M9", 265.956, 24.102], ["M9", 265.956, 26.102], ["M9", 271.956, 10.102], ["M9", 271.956, 12.102], ["M9", 271.956, 14.102], ["M9", 271.956, 16.102], ["M9", 271.956, 18.102], ["M9", 271.956, 20.102], ["M9", 271.956, 22.102], ["M9", 271.956, 24.102], ["M9", 271.956, 26.102], ["M9", 265.956, 60.102], ["M9", 265.956, 62.102], ["M9", 265.956, 64.102], ["M9", 265.956, 66.102], ["M9", 265.956, 68.102], ["M9", 265.956, 70.102], ["M9", 265.956, 72.102], ["M9", 265.956, 74.102], ["M9", 265.956, 76.102], ["M9", 271.956, 60.102], ["M9", 271.956, 62.102], ["M9", 271.956, 64.102], ["M9", 271.956, 66.102], ["M9", 271.956, 68.102], ["M9", 271.956, 70.102], ["M9", 271.956, 72.102], ["M9", 271.956, 74.102], ["M9", 271.956, 76.102], ["M9", 265.956, 110.102], ["M9", 265.956, 112.102], ["M9", 265.956, 114.102], ["M9", 265.956, 116.102], ["M9", 265.956, 118.102], ["M9", 265.956, 120.102], ["M9", 265.956, 122.102], ["M9", 265.956, 124.102], ["M9", 265.956, 126.102], ["M9", 271.956, 110.102], ["M9", 271.956, 112.102], ["M9", 271.956, 114.102], ["M9", 271.956, 116.102], ["M9", 271.956, 118.102], ["M9", 271.956, 120.102], ["M9", 271.956, 122.102], ["M9", 271.956, 124.102], ["M9", 271.956, 126.102], ["M9", 265.956, 160.102], ["M9", 265.956, 162.102], ["M9", 265.956, 164.102], ["M9", 265.956, 166.102], ["M9", 265.956, 168.102], ["M9", 265.956, 170.102], ["M9", 265.956, 172.102], ["M9", 271.956, 160.102], ["M9", 271.956, 162.102], ["M9", 271.956, 164.102], ["M9", 271.956, 166.102], ["M9", 271.956, 168.102], ["M9", 271.956, 170.102], ["M9", 271.956, 172.102], ["M9", 315.956, 10.102], ["M9", 315.956, 12.102], ["M9", 315.956, 14.102], ["M9", 315.956, 16.102], ["M9", 315.956, 18.102], ["M9", 315.956, 20.102], ["M9", 315.956, 22.102], ["M9", 315.956, 24.102], ["M9", 315.956, 26.102], ["M9", 321.956, 10.102], ["M9", 321.956, 12.102], ["M9", 321.956, 14.102], ["M9", 321.956, 16.102], ["M9", 321.956, 18.102], ["M9", 321.956, 20.102], ["M9", 321.956, 22.102], ["M9", 321.956, 24.102], ["M9", 321.956, 26.102], ["M9", 315.956, 60.102], ["M9", 315.956, 62.102], ["M9", 315.956, 64.102], ["M9", 315.956, 66.102], ["M9", 315.956, 68.102], ["M9", 315.956, 70.102], ["M9", 315.956, 72.102], ["M9", 315.956, 74.102], ["M9", 315.956, 76.102], ["M9", 321.956, 60.102], ["M9", 321.956, 62.102], ["M9", 321.956, 64.102], ["M9", 321.956, 66.102], ["M9", 321.956, 68.102], ["M9", 321.956, 70.102], ["M9", 321.956, 72.102], ["M9", 321.956, 74.102], ["M9", 321.956, 76.102], ["M9", 315.956, 110.102], ["M9", 315.956, 112.102], ["M9", 315.956, 114.102], ["M9", 315.956, 116.102], ["M9", 315.956, 118.102], ["M9", 315.956, 120.102], ["M9", 315.956, 122.102], ["M9", 315.956, 124.102], ["M9", 315.956, 126.102], ["M9", 321.956, 110.102], ["M9", 321.956, 112.102], ["M9", 321.956, 114.102], ["M9", 321.956, 116.102], ["M9", 321.956, 118.102], ["M9", 321.956, 120.102], ["M9", 321.956, 122.102], ["M9", 321.956, 124.102], ["M9", 321.956, 126.102], ["M9", 315.956, 160.102], ["M9", 315.956, 162.102], ["M9", 315.956, 164.102], ["M9", 315.956, 166.102], ["M9", 315.956, 168.102], ["M9", 315.956, 170.102], ["M9", 315.956, 172.102], ["M9", 321.956, 160.102], ["M9", 321.956, 162.102], ["M9", 321.956, 164.102], ["M9", 321.956, 166.102], ["M9", 321.956, 168.102], ["M9", 321.956, 170.102], ["M9", 321.956, 172.102], ["M9", 365.956, 10.102], ["M9", 365.956, 12.102], ["M9", 365.956, 14.102], ["M9", 365.956, 16.102], ["M9", 365.956, 18.102], ["M9", 365.956, 20.102], ["M9", 365.956, 22.102], ["M9", 365.956, 24.102], ["M9", 365.956, 26.102], ["M9", 371.956, 10.102], ["M9", 371.956, 12.102], ["M9", 371.956, 14.102], ["M9", 371.956, 16.102], ["M9", 371.956, 18.102], ["M9", 371.956, 20.102], ["M9", 371.956, 22.102], ["M9", 371.956, 24.102], ["M9", 371.956, 26.102], ["M9", 365.956, 60.102], ["M9", 365.956, 62.102], ["M9", 365.956, 64.102], ["M9", 365.956, 66.102], ["M9", 365.956, 68.102], ["M9", 365.956, 70.102], ["M9", 365.956, 72.102], ["M9", 365.956, 74.102], ["M9", 365.956, 76.102], ["M9", 371.956, 60.102], ["M9", 371.956, 62.102], ["M9", 371.956, 64.102], ["M9", 371.956, 66.102], ["M9", 371.956, 68.102], ["M9", 371.956, 70.102], ["M9", 371.956, 72.102], ["M9", 371.956, 74.102], ["M9", 371.956, 76.102], ["M9", 365.956, 110.102], ["M9", 365.956, 112.102], ["M9", 365.956, 114.102], ["M9", 365.956, 116.102], ["M9", 365.956, 118.102], ["M9", 365.956, 120.102], ["M9", 365.956, 122.102], ["M9", 365.956, 124.102], ["M9", 365.956, 126.102], ["M9", 371.956, 110.102], ["M9", 371.956, 112.102], ["M9", 371.956, 114.102], ["M9", 371.956, 116.102], ["M9", 371.956, 118.102], ["M9", 371.956, 120.102], ["M9", 371.956, 122.102], ["M9", 371.956, 124.102], ["M9", 371.956, 126.102], ["M9", 365.956, 160.102], ["M9", 365.956, 162.102], ["M9", 365.956, 164.102], ["M9", 365.956, 166.102], ["M9", 365.956, 168.102], ["M9", 365.956, 170.102], ["M9", 365.956, 172.102], ["M9", 371.956, 160.102], ["M9", 371.956, 162.102], ["M9", 371.956, 164.102], ["M9", 371.956, 166.102], ["M9", 371.956, 168.102], ["M9", 371.956, 170.102], ["M9", 371.956, 172.102], ["M9", 415.956, 10.102], ["M9", 415.956, 12.102], ["M9", 415.956, 14.102], ["M9", 415.956, 16.102], ["M9", 415.956, 18.102], ["M9", 415.956, 20.102], ["M9", 415.956, 22.102], ["M9", 415.956, 24.102], ["M9", 415.956, 26.102], ["M9", 421.956, 10.102], ["M9", 421.956, 12.102], ["M9", 421.956, 14.102], ["M9", 421.956, 16.102], ["M9", 421.956, 18.102], ["M9", 421.956, 20.102], ["M9", 421.956, 22.102], ["M9", 421.956, 24.102], ["M9", 421.956, 26.102], ["M9", 415.956, 60.102], ["M9", 415.956, 62.102], ["M9", 415.956, 64.102], ["M9", 415.956, 66.102], ["M9", 415.956, 68.102], ["M9", 415.956, 70.102], ["M9", 415.956, 72.102], ["M9", 415.956, 74.102], ["M9", 415.956, 76.102], ["M9", 421.956, 60.102], ["M9", 421.956, 62.102], ["M9", 421.956, 64.102], ["M9", 421.956, 66.102], ["M9", 421.956, 68.102], ["M9", 421.956, 70.102], ["M9", 421.956, 72.102], ["M9", 421.956, 74.102], ["M9", 421.956, 76.102], ["M9", 415.956, 110.102], ["M9", 415.956, 112.102], ["M9", 415.956, 114.102], ["M9", 415.956, 116.102], ["M9", 415.956, 118.102], ["M9", 415.956, 120.102], ["M9", 415.956, 122.102], ["M9", 415.956, 124.102], ["M9", 415.956, 126.102], ["M9", 421.956, 110.102], ["M9", 421.956, 112.102], ["M9", 421.956, 114.102], ["M9", 421.956, 116.102], ["M9", 421.956, 118.102], ["M9", 421.956, 120.102], ["M9", 421.956, 122.102], ["M9", 421.956, 124.102], ["M9", 421.956, 126.102], ["M9", 415.956, 160.102], ["M9", 415.956, 162.102], ["M9", 415.956, 164.102], ["M9", 415.956, 166.102], ["M9", 415.956, 168.102], ["M9", 415.956, 170.102], ["M9", 415.956, 172.102], ["M9", 421.956, 160.102], ["M9", 421.956, 162.102], ["M9", 421.956, 164.102], ["M9", 421.956, 166.102], ["M9", 421.956, 168.102], ["M9", 421.956, 170.102], ["M9", 421.956, 172.102]]
sources.VSS = [["M9", 40.956, 35.102], ["M9", 40.956, 37.102], ["M9", 40.956, 39.102], ["M9", 40.956, 41.102], ["M9", 40.956, 43.102], ["M9", 40.956, 45.102], ["M9", 40.956, 47.102], ["M9", 40.956, 49.102], ["M9", 40.956, 51.102], ["M9", 46.956, 35.102], ["M9", 46.956, 37.102], ["M9", 46.956, 39.102], ["M9", 46.956, 41.102], ["M9", 46.956, 43.102], ["M9", 46.956, 45.102], ["M9", 46.956, 47.102], ["M9", 46.956, 49.102], ["M9", 46.956, 51.102], ["M9", 40.956, 85.102], ["M9", 40.956, 87.102], ["M9", 40.956, 89.102], ["M9", 40.956, 91.102], ["M9", 40.956, 93.102], ["M9", 40.956, 95.102], ["M9", 40.956, 97.102], ["M9", 40.956, 99.102], ["M9", 40.956, 101.102], ["M9", 46.956, 85.102], ["M9", 46.956, 87.102], ["M9", 46.956, 89.102], ["M9", 46.956, 91.102], ["M9", 46.956, 93.102], ["M9", 46.956, 95.102], ["M9", 46.956, 97.102], ["M9", 46.956, 99.102], ["M9", 46.956, 101.102], ["M9", 40.956, 135.102], ["M9", 40.956, 137.102], ["M9", 40.956, 139.102], ["M9", 40.956, 141.102], ["M9", 40.956, 143.102], ["M9", 40.956, 145.102], ["M9", 40.956, 147.102], ["M9", 40.956, 149.102], ["M9", 40.956, 151.102], ["M9", 46.956, 135.102], ["M9", 46.956, 137.102], ["M9", 46.956, 139.102], ["M9", 46.956, 141.102], ["M9", 46.956, 143.102], ["M9", 46.956, 145.102], ["M9", 46.956, 147.102], ["M9", 46.956, 149.102], ["M9", 46.956, 151.102], ["M9", 90.956, 35.102], ["M9", 90.956, 37.102], ["M9", 90.956, 39.102], ["M9", 90.956, 41.102], ["M9", 90.956, 43.102], ["M9", 90.956, 45.102], ["M9", 90.956, 47.102], ["M9", 90.956, 49.102], ["M9", 90.956, 51.102], ["M9", 96.956, 35.102], ["M9", 96.956, 37.102], ["M9", 96.956, 39.102], ["M9", 96.956, 41.102], ["M9", 96.956, 43.102], ["M9", 96.956, 45.102], ["M9", 96.956, 47.102], ["M9", 96.956, 49.102], ["M9", 96.956, 51.102], ["M9", 90.956, 85.102], ["M9", 90.956, 87.102], ["M9", 90.956, 89.102], ["M9", 90.956, 91.102], ["M9", 90.956, 93.102], ["M9", 90.956, 95.102], ["M9", 90.956, 97.102], ["M9", 90.956, 99.102], ["M9", 90.956, 101.102], ["M9", 96.956, 85.102], ["M9", 96.956, 87.102], ["M9", 96.956, 89.102], ["M9", 96.956, 91.102], ["M9", 96.956, 93.102], ["M9", 96.956, 95.102], ["M9", 96.956, 97.102], ["M9", 96.956, 99.102], ["M9", 96.956, 101.102], ["M9", 90.956, 135.102], ["M9", 90.956, 137.102], ["M9", 90.956, 139.102], ["M9", 90.956, 141.102], ["M9", 90.956, 143.102], ["M9", 90.956, 145.102], ["M9", 90.956, 147.102], ["M9", 90.956, 149.102], ["M9", 90.956, 151.102], ["M9", 96.956, 135.102], ["M9", 96.956, 137.102], ["M9", 96.956, 139.102], ["M9", 96.956, 141.102], ["M9", 96.956, 143.102], ["M9", 96.956, 145.102], ["M9", 96.956, 147.102], ["M9", 96.956, 149.102], ["M9", 96.956, 151.102], ["M9", 140.956, 35.102], ["M9", 140.956, 37.102], ["M9", 140.956, 39.102], ["M9", 140.956, 41.102], ["M9", 140.956, 43.102], ["M9", 140.956, 45.102], ["M9", 140.956, 47.102], ["M9", 140.956, 49.102], ["M9", 140.956, 51.102], ["M9", 146.956, 35.102], ["M9", 146.956, 37.102], ["M9", 146.956, 39.102], ["M9", 146.956, 41.102], ["M9", 146.956, 43.102], ["M9", 146.956, 45.102], ["M9", 146.956, 47.102], ["M9", 146.956, 49.102], ["M9", 146.956, 51.102], ["M9", 140.956, 85.102], ["M9", 140.956, 87.102], ["M9", 140.956, 89.102], ["M9", 140.956, 91.102], ["M9", 140.956, 93.102], ["M9", 140.956, 95.102], ["M9", 140.956, 97.102], ["M9", 140.956, 99.102], ["M9", 140.956, 101.102], ["M9", 146.956, 85.102], ["M9", 146.956, 87.102], ["M9", 146.956, 89.102], ["M9", 146.956, 91.102], ["M9", 146.956, 93.102], ["M9", 146.956, 95.102], ["M9", 146.956, 97.102], ["M9", 146.956, 99.102], ["M9", 146.956, 101.102], ["M9", 140.956, 135.102], ["M9", 140.956, 137.102], ["M9", 140.956, 139.102], ["M9", 140.956, 141.102], ["M9", 140.956, 143.102], ["M9", 140.956, 145.102], ["M9", 140.956, 147.102], ["M9", 140.956, 149.102], ["M9", 140.956, 151.102], ["M9", 146.956, 135.102], ["M9", 146.956, 137.102], ["M9", 146.956, 139.102], ["M9", 146.956, 141.102], ["M9", 146.956, 143.102], ["M9", 146.956, 145.102], ["M9", 146.956, 147.102], ["M9", 146.956, 149.102], ["M9", 146.956, 151.102], ["M9", 190.956, 35.102], ["M9", 190.956, 37.102], ["M9", 190.956, 39.102], ["M9", 190.956, 41.102], ["M9", 190.956, 43.102], ["M9", 190.956, 45.102], ["M9", 190.956, 47.102], ["M9", 190.956, 49.102], ["M9", 190.956, 51.102], ["M9", 196.956, 35.102], ["M9", 196.956, 37.102], ["M9", 196.956, 39.102], ["M9", 196.956, 41.102], ["M9", 196.956, 43.102], ["M9", 196.956, 45.102], ["M9", 196.956, 47.102], ["M9", 196.956, 49.102], ["M9", 196.956, 51.102], ["M9", 190.956, 85.102], ["M9", 190.956, 87.102], ["M9", 190.956, 89.102], ["M9", 190.956, 91.102], ["M9", 190.956, 93.102], ["M9", 190.956, 95.102], ["M9", 190.956, 97.102], ["M9", 190.956, 99.102], ["M9", 190.956, 101.102], ["M9", 196.956, 85.102], ["M9", 196.956, 87.102], ["M9", 196.956, 89.102], ["M9", 196.956, 91.102], ["M9", 196.956, 93.102], ["M9", 196.956, 95.102], ["M9", 196.956, 97.102], ["M9", 196.956, 99.102], ["M9", 196.956, 101.102], ["M9", 190.956, 135.102], ["M9", 190.956, 137.102], ["M9", 190.956, 139.102], ["M9", 190.956, 141.102], ["M9", 190.956, 143.102], ["M9", 190.956, 145.102], ["M9", 190.956, 147.102], ["M9", 190.956, 149.102], ["M9", 190.956, 151.102], ["M9", 196.956, 135.102], ["M9", 196.956, 137.102], ["M9", 196.956, 139.102], ["M9", 196.956, 141.102], ["M9", 196.956, 143.102], ["M9", 196.956, 145.102], ["M9", 196.956, 147.102], ["M9", 196.956, 149.102], ["M9", 196.956, 151.102], ["M9", 240.956, 35.102], ["M9", 240.956, 37.102], ["M9", 240.956, 39.102], ["M9", 240.956, 41.102], ["M9", 240.956, 43.102], ["M9", 240.956, 45.102], ["M9", 240.956, 47.102], ["M9", 240.956, 49.102], ["M9", 240.956, 51.102], ["M9", 246.956, 35.102], ["M9", 246.956, 37.102], ["M9", 246.956, 39.102], ["M9", 246.956, 41.102], ["M9", 246.956, 43.102], ["M9", 246.956, 45.102], ["M9", 246.956, 47.102], ["M9", 246.956, 49.102], ["M9", 246.956, 51.102], ["M9", 240.956, 85.102], ["M9", 240.956, 87.102], ["M9", 240.956, 89.102], ["M9", 240.956, 91.102], ["M9", 240.956, 93.102], ["M9", 240.956, 95.102], ["M9", 240.956, 97.102], ["M9", 240.956, 99.102], ["M9", 240.956, 101.102], ["M9", 246.956, 85.102], ["M9", 246.956, 87.102], ["M9", 246.956, 89.102], ["M9", 246.956, 91.102], ["M9", 246.956, 93.102], ["M9", 246.956, 95.102], ["M9", 246.956, 97.102], ["M9", 246.956, 99.102], ["M9", 246.956, 101.102], ["M9", 240.956, 135.102], ["M9", 240.956, 137.102], ["M9", 240.956, 139.102], ["M9", 240.956, 141.102], ["M9", 240.956, 143.102], ["M9", 240.956, 145.102], ["M9", 240.956, 147.102], ["M9", 240.956, 149.102], ["M9", 240.956, 151.102], ["M9", 246.956, 135.102], ["M9", 246.956, 137.102], ["M9", 246.956, 139.102], ["M9", 246.956, 141.102], ["M9", 246.956, 143.102], ["M9", 246.956, 145.102], ["M9", 246.956, 147.102], ["M9", 246.956, 149.102], ["M9", 246.956, 151.102], ["M9", 290.956, 35.102], ["M9", 290.956, 37.102], ["M9", 290.956, 39.102], ["M9", 290.956, 41.102], ["M9", 290.956, 43.102], ["M9", 290.956, 45.102], ["M9", 290.956, 47.102], ["M9", 290.956, 49.102], ["M9", 290.956, 51.102], ["M9", 296.956, 35.102], ["M9", 296.956, 37.102], ["M9", 296.956, 39.102], ["M9", 296.956, 41.102], ["M9", 296.956, 43.102], ["M9", 296.956, 45.102], ["M9", 296.956, 47.102], ["M9", 296.956, 49.102], ["M9", 296.956, 51.102], ["M9", 290.956, 85.102], ["M9", 290.956, 87.102], ["M9", 290.956, 89.102], ["M9", 290.956, 91.102], ["M9", 290.956, 93.102], ["M9", 290.956, 95.102], ["M9", 290.956, 97.102], ["M9", 290.956, 99.102], ["M9", 290.956, 101.102], ["M9", 296.956, 85.102], ["M9", 296.956, 87.102], ["M9", 296.956, 89.102], ["M9", 296.956, 91.102], ["M9", 296.956, 93.102], ["M9", 296.956, 95.102], ["M9", 296.956, 97.102], ["M9", 296.956, 99.102], ["M9", 296.956, 101.102], ["M9", 290.956, 135.102], ["M9", 290.956, 137.102], ["M9", 290.956, 139.102], ["M9", 290.956, 141.102], ["M9", 290.956, 143.102], ["M9", 290.956, 145.102], ["M9", 290.956, 147.102], ["M9", 290.956, 149.102], ["M9", 290.956, 151.102], ["M9", 296.956, 135.102], ["M9", 296.956, 137.102], ["M9", 296.956, 139.102], ["M9", 296.956, 141.102], ["M9", 296.956, 143.102], ["M9", 296.956, 145.102], ["M9", 296.956, 147.102], ["M9", 296.956, 149.102], ["M9", 296.956, 151.102], ["M9", 340.956, 35.102], ["M9", 340.956, 37.102], ["M9", 340.956, 39.102], ["M9", 340.956, 41.102], ["M9", 340.956, 43.102], ["M9", 340.956, 45.102], ["M9", 340.956, 47.102], ["M9", 340.956, 49.102], ["M9", 340.956, 51.102], ["M9", 346.956, 35.102], ["M9", 346.956, 37.102], ["M9", 346.956, 39.102], ["M9", 346.956, 41.102], ["M9", 346.956, 43.102], ["M9", 346.956, 45.102], ["M9", 346.956, 47.102], ["M9", 346.956, 49.102], ["M9", 346.956, 51.102], ["M9", 340.956, 85.102], ["M9", 340.956, 87.102], ["M9", 340.956, 89.102], ["M9", 340.956, 91.102], ["M9", 340.956, 93.102], ["M9", 340.956, 95.102], ["M9", 340.956, 97.102], ["M9", 340.956, 99.102], ["M9", 340.956, 101.102], ["M9", 346.956, 85.102], ["M9", 346.956, 87.102], ["M9", 346.956, 89.102], ["M9", 346.956, 91.102], ["M9", 346.956, 93.102], ["M9", 346.956, 95.102], ["M9", 346.956, 97.102], ["M9", 346.956, 99.102], ["M9", 346.956, 101.102], ["M9", 340.956, 135.102], ["M9", 340.956, 137.102], ["M9", 340.956, 139.102], ["M9", 340.956, 141.102], ["M9", 340.956, 143.102], ["M9", 340.956, 145.102], ["M9", 340.956, 147.102], ["M9", 340.956, 149.102], ["M9", 340.956, 151.102], ["M9", 346.956, 135.102], ["M9", 346.956, 137.102], ["M9", 346.956, 139.102], ["M9", 346.956, 141.102], ["M9", 346.956, 143.102], ["M9", 346.956, 145.102], ["M9", 346.956, 147.102], ["M9", 346.956, 149.102], ["M9", 346.956, 151.102], ["M9", 390.956, 35.102], ["M9", 390.956, 37.102], ["M9", 390.956, 39.102], ["M9", 390.956, 41.102], ["M9", 390.956, 43.102], ["M9", 390.956, 45.102], ["M9", 390.956, 47.102], ["M9", 390.956, 49.102], ["M9", 390.956, 51.102], ["M9", 396.956, 35.102], ["M9", 396.956, 37.102], ["M9", 396.956, 39.102], ["M9", 396.956, 41.102], ["M9", 396.956, 43.102], ["M9", 396.956, 45.102], ["M9", 396.956, 47.102], ["M9", 396.956, 49.102], ["M9", 396.956, 51.102], ["M9", 390.956, 85.102], ["M9", 390.956, 87.102], ["M9", 390.956, 89.102], ["M9", 390.956, 91.102], ["M9", 390.956, 93.102], ["M9", 390.956, 95.102], ["M9", 390.956, 97.102], ["M9", 390.956, 99.102], ["M9", 390.956, 101.102], ["M9", 396.956, 85.102], ["M9", 396.956, 87.102], ["M9", 396.956, 89.102], ["M9", 396.956, 91.102], ["M9", 396.956, 93.102], ["M9", 396.956, 95.102], ["M9", 396.956, 97.102], ["M9", 396.956, 99.102], ["M9", 396.956, 101.102], ["M9", 390.956, 135.102], ["M9", 390.956, 137.102], ["M9", 390.956, 139.102], ["M9", 390.956, 141.102], ["M9", 390.956, 143.102], ["M9", 390.956, 145.102], ["M9", 390.956, 147.102], ["M9", 390.956, 149.102], ["M9", 390.956, 151.102], ["M9", 396.956, 135.102], ["M9", 396.956, 137.102], ["M9", 396.956, 139.102], ["M9", 396.956, 141.102], ["M9", 396.956, 143.102], ["M9", 396.956, 145.102], ["M9", 396.956, 147.102], ["M9", 396.956, 149.102], ["M9", 396.956, 151.102]]

# srams of the coefficient table and the capture buffers
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# hardened lane, from its own flow
[[macro]]
name = "tsc_lane"
lef = "$lane_views/tsc_lane.lef"
gds = "build/flow/tsc_lane/results/asap7/tsc_lane/$lane_run/6_final.gds"
lib = { slow = "$lane_views/tsc_lane_slow.lib", typical = "$lane_views/tsc_lane_typical.lib", fast = "$lane_views/tsc_lane_fast.lib" }

# crossings
[[crossing]]
scheme = "other"
from = ["adc_rst_n"]
to = ["u_lane*.adc_rst_n"]
modes = ["func"]
reason = "each lane takes the raw adc reset into a two-flop synchronizer on each of its adc clocks, which the lane's own crossing check verifies"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_rst_n", "s_axi_aresetn", "tx_rst_n"]
modes = ["func"]
reason = "each raw reset enters a two-flop synchronizer before any register of the top uses it"

# axi byte address
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "addresses are word aligned and bits 1:0 are ignored, as the interface's AXI4-Lite section states"

# scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock region to another, transparent while the launching clock is low, so that a shift between regions whose trees differ cannot race"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after placement, and functional operation holds scan_en and test_mode at 0"
