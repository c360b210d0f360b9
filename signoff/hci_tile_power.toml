# Bump feed points of hci_tile, written by flow/tile/pdn.tcl
[power]
sources.VDD = [
  ["M9", 21.000, 12.715],
  ["M9", 21.000, 18.715],
  ["M9", 21.000, 24.715],
  ["M9", 13.000, 12.715],
  ["M9", 13.000, 18.715],
  ["M9", 13.000, 24.715],
  ["M9", 69.000, 62.715],
  ["M9", 69.000, 68.715],
  ["M9", 61.000, 62.715],
  ["M9", 61.000, 68.715],
  ["M9", 117.000, 12.715],
  ["M9", 117.000, 18.715],
  ["M9", 117.000, 24.715],
  ["M9", 109.000, 12.715],
  ["M9", 109.000, 18.715],
  ["M9", 109.000, 24.715],
  ["M9", 173.000, 62.715],
  ["M9", 173.000, 68.715],
  ["M9", 165.000, 62.715],
  ["M9", 165.000, 68.715],
  ["M9", 221.000, 12.715],
  ["M9", 221.000, 18.715],
  ["M9", 221.000, 24.715],
  ["M9", 213.000, 12.715],
  ["M9", 213.000, 18.715],
  ["M9", 213.000, 24.715],
  ["M9", 221.000, 112.715],
  ["M9", 221.000, 118.715],
  ["M9", 221.000, 124.715],
  ["M9", 213.000, 112.715],
  ["M9", 213.000, 118.715],
  ["M9", 213.000, 124.715],
  ["M9", 269.000, 62.715],
  ["M9", 269.000, 68.715],
  ["M9", 269.000, 74.715],
  ["M9", 261.000, 62.715],
  ["M9", 261.000, 68.715],
  ["M9", 261.000, 74.715],
  ["M9", 317.000, 12.715],
  ["M9", 317.000, 18.715],
  ["M9", 317.000, 24.715],
  ["M9", 309.000, 12.715],
  ["M9", 309.000, 18.715],
  ["M9", 309.000, 24.715],
  ["M9", 317.000, 112.715],
  ["M9", 317.000, 118.715],
  ["M9", 317.000, 124.715],
  ["M9", 309.000, 112.715],
  ["M9", 309.000, 118.715],
  ["M9", 309.000, 124.715],
  ["M9", 373.000, 62.715],
  ["M9", 373.000, 68.715],
  ["M9", 373.000, 74.715],
  ["M9", 365.000, 62.715],
  ["M9", 365.000, 68.715],
  ["M9", 365.000, 74.715],
  ["M9", 421.000, 12.715],
  ["M9", 421.000, 18.715],
  ["M9", 421.000, 24.715],
  ["M9", 413.000, 12.715],
  ["M9", 413.000, 18.715],
  ["M9", 413.000, 24.715],
  ["M9", 421.000, 112.715],
  ["M9", 421.000, 118.715],
  ["M9", 421.000, 124.715],
  ["M9", 413.000, 112.715],
  ["M9", 413.000, 118.715],
  ["M9", 413.000, 124.715],
  ["M9", 469.000, 62.715],
  ["M9", 469.000, 68.715],
  ["M9", 469.000, 74.715],
  ["M9", 461.000, 62.715],
  ["M9", 461.000, 68.715],
  ["M9", 461.000, 74.715],
  ["M9", 517.000, 12.715],
  ["M9", 517.000, 18.715],
  ["M9", 517.000, 24.715],
  ["M9", 509.000, 12.715],
  ["M9", 509.000, 18.715],
  ["M9", 509.000, 24.715],
  ["M9", 517.000, 112.715],
  ["M9", 517.000, 118.715],
  ["M9", 517.000, 124.715],
  ["M9", 509.000, 112.715],
  ["M9", 509.000, 118.715],
  ["M9", 509.000, 124.715],
  ["M9", 573.000, 62.715],
  ["M9", 573.000, 68.715],
  ["M9", 573.000, 74.715],
  ["M9", 565.000, 62.715],
  ["M9", 565.000, 68.715],
  ["M9", 565.000, 74.715],
  ["M9", 621.000, 12.715],
  ["M9", 621.000, 18.715],
  ["M9", 621.000, 24.715],
  ["M9", 613.000, 12.715],
  ["M9", 613.000, 18.715],
  ["M9", 613.000, 24.715],
  ["M9", 621.000, 112.715],
  ["M9", 621.000, 118.715],
  ["M9", 621.000, 124.715],
  ["M9", 613.000, 112.715],
  ["M9", 613.000, 118.715],
  ["M9", 613.000, 124.715],
  ["M9", 669.000, 62.715],
  ["M9", 669.000, 68.715],
  ["M9", 669.000, 74.715],
  ["M9", 661.000, 62.715],
  ["M9", 661.000, 68.715],
  ["M9", 661.000, 74.715],
  ["M9", 717.000, 12.715],
  ["M9", 717.000, 18.715],
  ["M9", 717.000, 24.715],
  ["M9", 709.000, 12.715],
  ["M9", 709.000, 18.715],
  ["M9", 709.000, 24.715],
  ["M9", 717.000, 112.715],
  ["M9", 717.000, 118.715],
  ["M9", 717.000, 124.715],
  ["M9", 709.000, 112.715],
  ["M9", 709.000, 118.715],
  ["M9", 709.000, 124.715],
  ["M9", 773.000, 62.715],
  ["M9", 773.000, 68.715],
  ["M9", 773.000, 74.715],
  ["M9", 765.000, 62.715],
  ["M9", 765.000, 68.715],
  ["M9", 765.000, 74.715],
  ["M9", 821.000, 12.715],
  ["M9", 821.000, 18.715],
  ["M9", 821.000, 24.715],
  ["M9", 813.000, 12.715],
  ["M9", 813.000, 18.715],
  ["M9", 813.000, 24.715],
  ["M9", 821.000, 112.715],
  ["M9", 821.000, 118.715],
  ["M9", 821.000, 124.715],
  ["M9", 813.000, 112.715],
  ["M9", 813.000, 118.715],
  ["M9", 813.000, 124.715],
  ["M9", 869.000, 62.715],
  ["M9", 869.000, 68.715],
  ["M9", 869.000, 74.715],
  ["M9", 861.000, 62.715],
  ["M9", 861.000, 68.715],
  ["M9", 861.000, 74.715],
  ["M9", 917.000, 12.715],
  ["M9", 917.000, 18.715],
  ["M9", 917.000, 24.715],
  ["M9", 909.000, 12.715],
  ["M9", 909.000, 18.715],
  ["M9", 909.000, 24.715],
  ["M9", 917.000, 112.715],
  ["M9", 917.000, 118.715],
  ["M9", 917.000, 124.715],
  ["M9", 909.000, 112.715],
  ["M9", 909.000, 118.715],
  ["M9", 909.000, 124.715],
  ["M9", 973.000, 62.715],
  ["M9", 973.000, 68.715],
  ["M9", 973.000, 74.715],
  ["M9", 965.000, 62.715],
  ["M9", 965.000, 68.715],
  ["M9", 965.000, 74.715],
  ["M9", 1021.000, 12.715],
  ["M9", 1021.000, 18.715],
  ["M9", 1021.000, 24.715],
  ["M9", 1013.000, 12.715],
  ["M9", 1013.000, 18.715],
  ["M9", 1013.000, 24.715],
  ["M9", 1021.000, 112.715],
  ["M9", 1021.000, 118.715],
  ["M9", 1021.000, 124.715],
  ["M9", 1013.000, 112.715],
  ["M9", 1013.000, 118.715],
  ["M9", 1013.000, 124.715]
]
sources.VSS = [
  ["M9", 17.000, 62.715],
  ["M9", 17.000, 68.715],
  ["M9", 9.000, 62.715],
  ["M9", 9.000, 68.715],
  ["M9", 73.000, 12.715],
  ["M9", 73.000, 18.715],
  ["M9", 73.000, 24.715],
  ["M9", 65.000, 12.715],
  ["M9", 65.000, 18.715],
  ["M9", 65.000, 24.715],
  ["M9", 121.000, 62.715],
  ["M9", 121.000, 68.715],
  ["M9", 113.000, 62.715],
  ["M9", 113.000, 68.715],
  ["M9", 169.000, 12.715],
  ["M9", 169.000, 18.715],
  ["M9", 169.000, 24.715],
  ["M9", 161.000, 12.715],
  ["M9", 161.000, 18.715],
  ["M9", 161.000, 24.715],
  ["M9", 217.000, 62.715],
  ["M9", 217.000, 68.715],
  ["M9", 217.000, 74.715],
  ["M9", 209.000, 62.715],
  ["M9", 209.000, 68.715],
  ["M9", 273.000, 12.715],
  ["M9", 273.000, 18.715],
  ["M9", 273.000, 24.715],
  ["M9", 265.000, 12.715],
  ["M9", 265.000, 18.715],
  ["M9", 265.000, 24.715],
  ["M9", 273.000, 112.715],
  ["M9", 273.000, 118.715],
  ["M9", 273.000, 124.715],
  ["M9", 265.000, 112.715],
  ["M9", 265.000, 118.715],
  ["M9", 265.000, 124.715],
  ["M9", 321.000, 62.715],
  ["M9", 321.000, 68.715],
  ["M9", 321.000, 74.715],
  ["M9", 313.000, 62.715],
  ["M9", 313.000, 68.715],
  ["M9", 313.000, 74.715],
  ["M9", 369.000, 12.715],
  ["M9", 369.000, 18.715],
  ["M9", 369.000, 24.715],
  ["M9", 361.000, 12.715],
  ["M9", 361.000, 18.715],
  ["M9", 361.000, 24.715],
  ["M9", 369.000, 112.715],
  ["M9", 369.000, 118.715],
  ["M9", 369.000, 124.715],
  ["M9", 361.000, 112.715],
  ["M9", 361.000, 118.715],
  ["M9", 361.000, 124.715],
  ["M9", 417.000, 62.715],
  ["M9", 417.000, 68.715],
  ["M9", 417.000, 74.715],
  ["M9", 409.000, 62.715],
  ["M9", 409.000, 68.715],
  ["M9", 409.000, 74.715],
  ["M9", 473.000, 12.715],
  ["M9", 473.000, 18.715],
  ["M9", 473.000, 24.715],
  ["M9", 465.000, 12.715],
  ["M9", 465.000, 18.715],
  ["M9", 465.000, 24.715],
  ["M9", 473.000, 112.715],
  ["M9", 473.000, 118.715],
  ["M9", 473.000, 124.715],
  ["M9", 465.000, 112.715],
  ["M9", 465.000, 118.715],
  ["M9", 465.000, 124.715],
  ["M9", 521.000, 62.715],
  ["M9", 521.000, 68.715],
  ["M9", 521.000, 74.715],
  ["M9", 513.000, 62.715],
  ["M9", 513.000, 68.715],
  ["M9", 513.000, 74.715],
  ["M9", 569.000, 12.715],
  ["M9", 569.000, 18.715],
  ["M9", 569.000, 24.715],
  ["M9", 561.000, 12.715],
  ["M9", 561.000, 18.715],
  ["M9", 561.000, 24.715],
  ["M9", 569.000, 112.715],
  ["M9", 569.000, 118.715],
  ["M9", 569.000, 124.715],
  ["M9", 561.000, 112.715],
  ["M9", 561.000, 118.715],
  ["M9", 561.000, 124.715],
  ["M9", 617.000, 62.715],
  ["M9", 617.000, 68.715],
  ["M9", 617.000, 74.715],
  ["M9", 609.000, 62.715],
  ["M9", 609.000, 68.715],
  ["M9", 609.000, 74.715],
  ["M9", 673.000, 12.715],
  ["M9", 673.000, 18.715],
  ["M9", 673.000, 24.715],
  ["M9", 665.000, 12.715],
  ["M9", 665.000, 18.715],
  ["M9", 665.000, 24.715],
  ["M9", 673.000, 112.715],
  ["M9", 673.000, 118.715],
  ["M9", 673.000, 124.715],
  ["M9", 665.000, 112.715],
  ["M9", 665.000, 118.715],
  ["M9", 665.000, 124.715],
  ["M9", 721.000, 62.715],
  ["M9", 721.000, 68.715],
  ["M9", 721.000, 74.715],
  ["M9", 713.000, 62.715],
  ["M9", 713.000, 68.715],
  ["M9", 713.000, 74.715],
  ["M9", 769.000, 12.715],
  ["M9", 769.000, 18.715],
  ["M9", 769.000, 24.715],
  ["M9", 761.000, 12.715],
  ["M9", 761.000, 18.715],
  ["M9", 761.000, 24.715],
  ["M9", 769.000, 112.715],
  ["M9", 769.000, 118.715],
  ["M9", 769.000, 124.715],
  ["M9", 761.000, 112.715],
  ["M9", 761.000, 118.715],
  ["M9", 761.000, 124.715],
  ["M9", 817.000, 62.715],
  ["M9", 817.000, 68.715],
  ["M9", 817.000, 74.715],
  ["M9", 809.000, 62.715],
  ["M9", 809.000, 68.715],
  ["M9", 809.000, 74.715],
  ["M9", 873.000, 12.715],
  ["M9", 873.000, 18.715],
  ["M9", 873.000, 24.715],
  ["M9", 865.000, 12.715],
  ["M9", 865.000, 18.715],
  ["M9", 865.000, 24.715],
  ["M9", 873.000, 112.715],
  ["M9", 873.000, 118.715],
  ["M9", 873.000, 124.715],
  ["M9", 865.000, 112.715],
  ["M9", 865.000, 118.715],
  ["M9", 865.000, 124.715],
  ["M9", 921.000, 62.715],
  ["M9", 921.000, 68.715],
  ["M9", 921.000, 74.715],
  ["M9", 913.000, 62.715],
  ["M9", 913.000, 68.715],
  ["M9", 913.000, 74.715],
  ["M9", 969.000, 12.715],
  ["M9", 969.000, 18.715],
  ["M9", 969.000, 24.715],
  ["M9", 961.000, 12.715],
  ["M9", 961.000, 18.715],
  ["M9", 961.000, 24.715],
  ["M9", 969.000, 112.715],
  ["M9", 969.000, 118.715],
  ["M9", 969.000, 124.715],
  ["M9", 961.000, 112.715],
  ["M9", 961.000, 118.715],
  ["M9", 961.000, 124.715],
  ["M9", 1017.000, 62.715],
  ["M9", 1017.000, 68.715],
  ["M9", 1017.000, 74.715],
  ["M9", 1009.000, 62.715],
  ["M9", 1009.000, 68.715],
  ["M9", 1009.000, 74.715]
]
