# Bump feed points of hci_tile, written by flow/tile/pdn.tcl
[power]
sources.VDD = [
  ["M9", 22.676, 3.000],
  ["M9", 22.676, 5.000],
  ["M9", 22.676, 7.000],
  ["M9", 22.676, 9.000],
  ["M9", 22.676, 11.000],
  ["M9", 22.676, 13.000],
  ["M9", 22.676, 15.000],
  ["M9", 22.676, 17.000],
  ["M9", 17.294, 3.000],
  ["M9", 17.294, 5.000],
  ["M9", 17.294, 7.000],
  ["M9", 17.294, 9.000],
  ["M9", 17.294, 11.000],
  ["M9", 17.294, 13.000],
  ["M9", 17.294, 15.000],
  ["M9", 17.294, 17.000],
  ["M9", 76.496, 53.000],
  ["M9", 76.496, 55.000],
  ["M9", 76.496, 57.000],
  ["M9", 76.496, 59.000],
  ["M9", 76.496, 61.000],
  ["M9", 76.496, 63.000],
  ["M9", 76.496, 65.000],
  ["M9", 76.496, 67.000],
  ["M9", 71.114, 53.000],
  ["M9", 71.114, 55.000],
  ["M9", 71.114, 57.000],
  ["M9", 71.114, 59.000],
  ["M9", 71.114, 61.000],
  ["M9", 71.114, 63.000],
  ["M9", 71.114, 65.000],
  ["M9", 71.114, 67.000],
  ["M9", 65.732, 53.000],
  ["M9", 65.732, 55.000],
  ["M9", 65.732, 57.000],
  ["M9", 65.732, 59.000],
  ["M9", 65.732, 61.000],
  ["M9", 65.732, 63.000],
  ["M9", 65.732, 65.000],
  ["M9", 65.732, 67.000],
  ["M9", 124.934, 3.000],
  ["M9", 124.934, 5.000],
  ["M9", 124.934, 7.000],
  ["M9", 124.934, 9.000],
  ["M9", 124.934, 11.000],
  ["M9", 124.934, 13.000],
  ["M9", 124.934, 15.000],
  ["M9", 124.934, 17.000],
  ["M9", 119.552, 3.000],
  ["M9", 119.552, 5.000],
  ["M9", 119.552, 7.000],
  ["M9", 119.552, 9.000],
  ["M9", 119.552, 11.000],
  ["M9", 119.552, 13.000],
  ["M9", 119.552, 15.000],
  ["M9", 119.552, 17.000],
  ["M9", 114.170, 3.000],
  ["M9", 114.170, 5.000],
  ["M9", 114.170, 7.000],
  ["M9", 114.170, 9.000],
  ["M9", 114.170, 11.000],
  ["M9", 114.170, 13.000],
  ["M9", 114.170, 15.000],
  ["M9", 114.170, 17.000],
  ["M9", 173.372, 53.000],
  ["M9", 173.372, 55.000],
  ["M9", 173.372, 57.000],
  ["M9", 173.372, 59.000],
  ["M9", 173.372, 61.000],
  ["M9", 173.372, 63.000],
  ["M9", 173.372, 65.000],
  ["M9", 173.372, 67.000],
  ["M9", 167.990, 53.000],
  ["M9", 167.990, 55.000],
  ["M9", 167.990, 57.000],
  ["M9", 167.990, 59.000],
  ["M9", 167.990, 61.000],
  ["M9", 167.990, 63.000],
  ["M9", 167.990, 65.000],
  ["M9", 167.990, 67.000],
  ["M9", 227.192, 3.000],
  ["M9", 227.192, 5.000],
  ["M9", 227.192, 7.000],
  ["M9", 227.192, 9.000],
  ["M9", 227.192, 11.000],
  ["M9", 227.192, 13.000],
  ["M9", 227.192, 15.000],
  ["M9", 227.192, 17.000],
  ["M9", 221.810, 3.000],
  ["M9", 221.810, 5.000],
  ["M9", 221.810, 7.000],
  ["M9", 221.810, 9.000],
  ["M9", 221.810, 11.000],
  ["M9", 221.810, 13.000],
  ["M9", 221.810, 15.000],
  ["M9", 221.810, 17.000],
  ["M9", 216.428, 3.000],
  ["M9", 216.428, 5.000],
  ["M9", 216.428, 7.000],
  ["M9", 216.428, 9.000],
  ["M9", 216.428, 11.000],
  ["M9", 216.428, 13.000],
  ["M9", 216.428, 15.000],
  ["M9", 216.428, 17.000],
  ["M9", 227.192, 103.000],
  ["M9", 227.192, 105.000],
  ["M9", 227.192, 107.000],
  ["M9", 227.192, 109.000],
  ["M9", 227.192, 111.000],
  ["M9", 227.192, 113.000],
  ["M9", 227.192, 115.000],
  ["M9", 227.192, 117.000],
  ["M9", 221.810, 103.000],
  ["M9", 221.810, 105.000],
  ["M9", 221.810, 107.000],
  ["M9", 221.810, 109.000],
  ["M9", 221.810, 111.000],
  ["M9", 221.810, 113.000],
  ["M9", 221.810, 115.000],
  ["M9", 221.810, 117.000],
  ["M9", 216.428, 103.000],
  ["M9", 216.428, 105.000],
  ["M9", 216.428, 107.000],
  ["M9", 216.428, 109.000],
  ["M9", 216.428, 111.000],
  ["M9", 216.428, 113.000],
  ["M9", 216.428, 115.000],
  ["M9", 216.428, 117.000],
  ["M9", 275.630, 53.000],
  ["M9", 275.630, 55.000],
  ["M9", 275.630, 57.000],
  ["M9", 275.630, 59.000],
  ["M9", 275.630, 61.000],
  ["M9", 275.630, 63.000],
  ["M9", 275.630, 65.000],
  ["M9", 275.630, 67.000],
  ["M9", 270.248, 53.000],
  ["M9", 270.248, 55.000],
  ["M9", 270.248, 57.000],
  ["M9", 270.248, 59.000],
  ["M9", 270.248, 61.000],
  ["M9", 270.248, 63.000],
  ["M9", 270.248, 65.000],
  ["M9", 270.248, 67.000],
  ["M9", 264.866, 53.000],
  ["M9", 264.866, 55.000],
  ["M9", 264.866, 57.000],
  ["M9", 264.866, 59.000],
  ["M9", 264.866, 61.000],
  ["M9", 264.866, 63.000],
  ["M9", 264.866, 65.000],
  ["M9", 264.866, 67.000],
  ["M9", 324.068, 3.000],
  ["M9", 324.068, 5.000],
  ["M9", 324.068, 7.000],
  ["M9", 324.068, 9.000],
  ["M9", 324.068, 11.000],
  ["M9", 324.068, 13.000],
  ["M9", 324.068, 15.000],
  ["M9", 324.068, 17.000],
  ["M9", 318.686, 3.000],
  ["M9", 318.686, 5.000],
  ["M9", 318.686, 7.000],
  ["M9", 318.686, 9.000],
  ["M9", 318.686, 11.000],
  ["M9", 318.686, 13.000],
  ["M9", 318.686, 15.000],
  ["M9", 318.686, 17.000],
  ["M9", 313.304, 3.000],
  ["M9", 313.304, 5.000],
  ["M9", 313.304, 7.000],
  ["M9", 313.304, 9.000],
  ["M9", 313.304, 11.000],
  ["M9", 313.304, 13.000],
  ["M9", 313.304, 15.000],
  ["M9", 313.304, 17.000],
  ["M9", 324.068, 103.000],
  ["M9", 324.068, 105.000],
  ["M9", 324.068, 107.000],
  ["M9", 324.068, 109.000],
  ["M9", 324.068, 111.000],
  ["M9", 324.068, 113.000],
  ["M9", 324.068, 115.000],
  ["M9", 324.068, 117.000],
  ["M9", 318.686, 103.000],
  ["M9", 318.686, 105.000],
  ["M9", 318.686, 107.000],
  ["M9", 318.686, 109.000],
  ["M9", 318.686, 111.000],
  ["M9", 318.686, 113.000],
  ["M9", 318.686, 115.000],
  ["M9", 318.686, 117.000],
  ["M9", 313.304, 103.000],
  ["M9", 313.304, 105.000],
  ["M9", 313.304, 107.000],
  ["M9", 313.304, 109.000],
  ["M9", 313.304, 111.000],
  ["M9", 313.304, 113.000],
  ["M9", 313.304, 115.000],
  ["M9", 313.304, 117.000],
  ["M9", 372.506, 53.000],
  ["M9", 372.506, 55.000],
  ["M9", 372.506, 57.000],
  ["M9", 372.506, 59.000],
  ["M9", 372.506, 61.000],
  ["M9", 372.506, 63.000],
  ["M9", 372.506, 65.000],
  ["M9", 372.506, 67.000],
  ["M9", 367.124, 53.000],
  ["M9", 367.124, 55.000],
  ["M9", 367.124, 57.000],
  ["M9", 367.124, 59.000],
  ["M9", 367.124, 61.000],
  ["M9", 367.124, 63.000],
  ["M9", 367.124, 65.000],
  ["M9", 367.124, 67.000],
  ["M9", 426.326, 3.000],
  ["M9", 426.326, 5.000],
  ["M9", 426.326, 7.000],
  ["M9", 426.326, 9.000],
  ["M9", 426.326, 11.000],
  ["M9", 426.326, 13.000],
  ["M9", 426.326, 15.000],
  ["M9", 426.326, 17.000],
  ["M9", 420.944, 3.000],
  ["M9", 420.944, 5.000],
  ["M9", 420.944, 7.000],
  ["M9", 420.944, 9.000],
  ["M9", 420.944, 11.000],
  ["M9", 420.944, 13.000],
  ["M9", 420.944, 15.000],
  ["M9", 420.944, 17.000],
  ["M9", 415.562, 3.000],
  ["M9", 415.562, 5.000],
  ["M9", 415.562, 7.000],
  ["M9", 415.562, 9.000],
  ["M9", 415.562, 11.000],
  ["M9", 415.562, 13.000],
  ["M9", 415.562, 15.000],
  ["M9", 415.562, 17.000],
  ["M9", 426.326, 103.000],
  ["M9", 426.326, 105.000],
  ["M9", 426.326, 107.000],
  ["M9", 426.326, 109.000],
  ["M9", 426.326, 111.000],
  ["M9", 426.326, 113.000],
  ["M9", 426.326, 115.000],
  ["M9", 426.326, 117.000],
  ["M9", 420.944, 103.000],
  ["M9", 420.944, 105.000],
  ["M9", 420.944, 107.000],
  ["M9", 420.944, 109.000],
  ["M9", 420.944, 111.000],
  ["M9", 420.944, 113.000],
  ["M9", 420.944, 115.000],
  ["M9", 420.944, 117.000],
  ["M9", 415.562, 103.000],
  ["M9", 415.562, 105.000],
  ["M9", 415.562, 107.000],
  ["M9", 415.562, 109.000],
  ["M9", 415.562, 111.000],
  ["M9", 415.562, 113.000],
  ["M9", 415.562, 115.000],
  ["M9", 415.562, 117.000],
  ["M9", 474.764, 53.000],
  ["M9", 474.764, 55.000],
  ["M9", 474.764, 57.000],
  ["M9", 474.764, 59.000],
  ["M9", 474.764, 61.000],
  ["M9", 474.764, 63.000],
  ["M9", 474.764, 65.000],
  ["M9", 474.764, 67.000],
  ["M9", 469.382, 53.000],
  ["M9", 469.382, 55.000],
  ["M9", 469.382, 57.000],
  ["M9", 469.382, 59.000],
  ["M9", 469.382, 61.000],
  ["M9", 469.382, 63.000],
  ["M9", 469.382, 65.000],
  ["M9", 469.382, 67.000],
  ["M9", 464.000, 53.000],
  ["M9", 464.000, 55.000],
  ["M9", 464.000, 57.000],
  ["M9", 464.000, 59.000],
  ["M9", 464.000, 61.000],
  ["M9", 464.000, 63.000],
  ["M9", 464.000, 65.000],
  ["M9", 464.000, 67.000],
  ["M9", 523.202, 3.000],
  ["M9", 523.202, 5.000],
  ["M9", 523.202, 7.000],
  ["M9", 523.202, 9.000],
  ["M9", 523.202, 11.000],
  ["M9", 523.202, 13.000],
  ["M9", 523.202, 15.000],
  ["M9", 523.202, 17.000],
  ["M9", 517.820, 3.000],
  ["M9", 517.820, 5.000],
  ["M9", 517.820, 7.000],
  ["M9", 517.820, 9.000],
  ["M9", 517.820, 11.000],
  ["M9", 517.820, 13.000],
  ["M9", 517.820, 15.000],
  ["M9", 517.820, 17.000],
  ["M9", 523.202, 103.000],
  ["M9", 523.202, 105.000],
  ["M9", 523.202, 107.000],
  ["M9", 523.202, 109.000],
  ["M9", 523.202, 111.000],
  ["M9", 523.202, 113.000],
  ["M9", 523.202, 115.000],
  ["M9", 523.202, 117.000],
  ["M9", 517.820, 103.000],
  ["M9", 517.820, 105.000],
  ["M9", 517.820, 107.000],
  ["M9", 517.820, 109.000],
  ["M9", 517.820, 111.000],
  ["M9", 517.820, 113.000],
  ["M9", 517.820, 115.000],
  ["M9", 517.820, 117.000],
  ["M9", 577.022, 53.000],
  ["M9", 577.022, 55.000],
  ["M9", 577.022, 57.000],
  ["M9", 577.022, 59.000],
  ["M9", 577.022, 61.000],
  ["M9", 577.022, 63.000],
  ["M9", 577.022, 65.000],
  ["M9", 577.022, 67.000],
  ["M9", 571.640, 53.000],
  ["M9", 571.640, 55.000],
  ["M9", 571.640, 57.000],
  ["M9", 571.640, 59.000],
  ["M9", 571.640, 61.000],
  ["M9", 571.640, 63.000],
  ["M9", 571.640, 65.000],
  ["M9", 571.640, 67.000],
  ["M9", 566.258, 53.000],
  ["M9", 566.258, 55.000],
  ["M9", 566.258, 57.000],
  ["M9", 566.258, 59.000],
  ["M9", 566.258, 61.000],
  ["M9", 566.258, 63.000],
  ["M9", 566.258, 65.000],
  ["M9", 566.258, 67.000],
  ["M9", 625.460, 3.000],
  ["M9", 625.460, 5.000],
  ["M9", 625.460, 7.000],
  ["M9", 625.460, 9.000],
  ["M9", 625.460, 11.000],
  ["M9", 625.460, 13.000],
  ["M9", 625.460, 15.000],
  ["M9", 625.460, 17.000],
  ["M9", 620.078, 3.000],
  ["M9", 620.078, 5.000],
  ["M9", 620.078, 7.000],
  ["M9", 620.078, 9.000],
  ["M9", 620.078, 11.000],
  ["M9", 620.078, 13.000],
  ["M9", 620.078, 15.000],
  ["M9", 620.078, 17.000],
  ["M9", 614.696, 3.000],
  ["M9", 614.696, 5.000],
  ["M9", 614.696, 7.000],
  ["M9", 614.696, 9.000],
  ["M9", 614.696, 11.000],
  ["M9", 614.696, 13.000],
  ["M9", 614.696, 15.000],
  ["M9", 614.696, 17.000],
  ["M9", 625.460, 103.000],
  ["M9", 625.460, 105.000],
  ["M9", 625.460, 107.000],
  ["M9", 625.460, 109.000],
  ["M9", 625.460, 111.000],
  ["M9", 625.460, 113.000],
  ["M9", 625.460, 115.000],
  ["M9", 625.460, 117.000],
  ["M9", 620.078, 103.000],
  ["M9", 620.078, 105.000],
  ["M9", 620.078, 107.000],
  ["M9", 620.078, 109.000],
  ["M9", 620.078, 111.000],
  ["M9", 620.078, 113.000],
  ["M9", 620.078, 115.000],
  ["M9", 620.078, 117.000],
  ["M9", 614.696, 103.000],
  ["M9", 614.696, 105.000],
  ["M9", 614.696, 107.000],
  ["M9", 614.696, 109.000],
  ["M9", 614.696, 111.000],
  ["M9", 614.696, 113.000],
  ["M9", 614.696, 115.000],
  ["M9", 614.696, 117.000],
  ["M9", 673.898, 53.000],
  ["M9", 673.898, 55.000],
  ["M9", 673.898, 57.000],
  ["M9", 673.898, 59.000],
  ["M9", 673.898, 61.000],
  ["M9", 673.898, 63.000],
  ["M9", 673.898, 65.000],
  ["M9", 673.898, 67.000],
  ["M9", 668.516, 53.000],
  ["M9", 668.516, 55.000],
  ["M9", 668.516, 57.000],
  ["M9", 668.516, 59.000],
  ["M9", 668.516, 61.000],
  ["M9", 668.516, 63.000],
  ["M9", 668.516, 65.000],
  ["M9", 668.516, 67.000],
  ["M9", 663.134, 53.000],
  ["M9", 663.134, 55.000],
  ["M9", 663.134, 57.000],
  ["M9", 663.134, 59.000],
  ["M9", 663.134, 61.000],
  ["M9", 663.134, 63.000],
  ["M9", 663.134, 65.000],
  ["M9", 663.134, 67.000],
  ["M9", 722.336, 3.000],
  ["M9", 722.336, 5.000],
  ["M9", 722.336, 7.000],
  ["M9", 722.336, 9.000],
  ["M9", 722.336, 11.000],
  ["M9", 722.336, 13.000],
  ["M9", 722.336, 15.000],
  ["M9", 722.336, 17.000],
  ["M9", 716.954, 3.000],
  ["M9", 716.954, 5.000],
  ["M9", 716.954, 7.000],
  ["M9", 716.954, 9.000],
  ["M9", 716.954, 11.000],
  ["M9", 716.954, 13.000],
  ["M9", 716.954, 15.000],
  ["M9", 716.954, 17.000],
  ["M9", 722.336, 103.000],
  ["M9", 722.336, 105.000],
  ["M9", 722.336, 107.000],
  ["M9", 722.336, 109.000],
  ["M9", 722.336, 111.000],
  ["M9", 722.336, 113.000],
  ["M9", 722.336, 115.000],
  ["M9", 722.336, 117.000],
  ["M9", 716.954, 103.000],
  ["M9", 716.954, 105.000],
  ["M9", 716.954, 107.000],
  ["M9", 716.954, 109.000],
  ["M9", 716.954, 111.000],
  ["M9", 716.954, 113.000],
  ["M9", 716.954, 115.000],
  ["M9", 716.954, 117.000],
  ["M9", 776.156, 53.000],
  ["M9", 776.156, 55.000],
  ["M9", 776.156, 57.000],
  ["M9", 776.156, 59.000],
  ["M9", 776.156, 61.000],
  ["M9", 776.156, 63.000],
  ["M9", 776.156, 65.000],
  ["M9", 776.156, 67.000],
  ["M9", 770.774, 53.000],
  ["M9", 770.774, 55.000],
  ["M9", 770.774, 57.000],
  ["M9", 770.774, 59.000],
  ["M9", 770.774, 61.000],
  ["M9", 770.774, 63.000],
  ["M9", 770.774, 65.000],
  ["M9", 770.774, 67.000],
  ["M9", 765.392, 53.000],
  ["M9", 765.392, 55.000],
  ["M9", 765.392, 57.000],
  ["M9", 765.392, 59.000],
  ["M9", 765.392, 61.000],
  ["M9", 765.392, 63.000],
  ["M9", 765.392, 65.000],
  ["M9", 765.392, 67.000],
  ["M9", 824.594, 3.000],
  ["M9", 824.594, 5.000],
  ["M9", 824.594, 7.000],
  ["M9", 824.594, 9.000],
  ["M9", 824.594, 11.000],
  ["M9", 824.594, 13.000],
  ["M9", 824.594, 15.000],
  ["M9", 824.594, 17.000],
  ["M9", 819.212, 3.000],
  ["M9", 819.212, 5.000],
  ["M9", 819.212, 7.000],
  ["M9", 819.212, 9.000],
  ["M9", 819.212, 11.000],
  ["M9", 819.212, 13.000],
  ["M9", 819.212, 15.000],
  ["M9", 819.212, 17.000],
  ["M9", 813.830, 3.000],
  ["M9", 813.830, 5.000],
  ["M9", 813.830, 7.000],
  ["M9", 813.830, 9.000],
  ["M9", 813.830, 11.000],
  ["M9", 813.830, 13.000],
  ["M9", 813.830, 15.000],
  ["M9", 813.830, 17.000],
  ["M9", 824.594, 103.000],
  ["M9", 824.594, 105.000],
  ["M9", 824.594, 107.000],
  ["M9", 824.594, 109.000],
  ["M9", 824.594, 111.000],
  ["M9", 824.594, 113.000],
  ["M9", 824.594, 115.000],
  ["M9", 824.594, 117.000],
  ["M9", 819.212, 103.000],
  ["M9", 819.212, 105.000],
  ["M9", 819.212, 107.000],
  ["M9", 819.212, 109.000],
  ["M9", 819.212, 111.000],
  ["M9", 819.212, 113.000],
  ["M9", 819.212, 115.000],
  ["M9", 819.212, 117.000],
  ["M9", 813.830, 103.000],
  ["M9", 813.830, 105.000],
  ["M9", 813.830, 107.000],
  ["M9", 813.830, 109.000],
  ["M9", 813.830, 111.000],
  ["M9", 813.830, 113.000],
  ["M9", 813.830, 115.000],
  ["M9", 813.830, 117.000],
  ["M9", 873.032, 53.000],
  ["M9", 873.032, 55.000],
  ["M9", 873.032, 57.000],
  ["M9", 873.032, 59.000],
  ["M9", 873.032, 61.000],
  ["M9", 873.032, 63.000],
  ["M9", 873.032, 65.000],
  ["M9", 873.032, 67.000],
  ["M9", 867.650, 53.000],
  ["M9", 867.650, 55.000],
  ["M9", 867.650, 57.000],
  ["M9", 867.650, 59.000],
  ["M9", 867.650, 61.000],
  ["M9", 867.650, 63.000],
  ["M9", 867.650, 65.000],
  ["M9", 867.650, 67.000],
  ["M9", 926.852, 3.000],
  ["M9", 926.852, 5.000],
  ["M9", 926.852, 7.000],
  ["M9", 926.852, 9.000],
  ["M9", 926.852, 11.000],
  ["M9", 926.852, 13.000],
  ["M9", 926.852, 15.000],
  ["M9", 926.852, 17.000],
  ["M9", 921.470, 3.000],
  ["M9", 921.470, 5.000],
  ["M9", 921.470, 7.000],
  ["M9", 921.470, 9.000],
  ["M9", 921.470, 11.000],
  ["M9", 921.470, 13.000],
  ["M9", 921.470, 15.000],
  ["M9", 921.470, 17.000],
  ["M9", 916.088, 3.000],
  ["M9", 916.088, 5.000],
  ["M9", 916.088, 7.000],
  ["M9", 916.088, 9.000],
  ["M9", 916.088, 11.000],
  ["M9", 916.088, 13.000],
  ["M9", 916.088, 15.000],
  ["M9", 916.088, 17.000],
  ["M9", 926.852, 103.000],
  ["M9", 926.852, 105.000],
  ["M9", 926.852, 107.000],
  ["M9", 926.852, 109.000],
  ["M9", 926.852, 111.000],
  ["M9", 926.852, 113.000],
  ["M9", 926.852, 115.000],
  ["M9", 926.852, 117.000],
  ["M9", 921.470, 103.000],
  ["M9", 921.470, 105.000],
  ["M9", 921.470, 107.000],
  ["M9", 921.470, 109.000],
  ["M9", 921.470, 111.000],
  ["M9", 921.470, 113.000],
  ["M9", 921.470, 115.000],
  ["M9", 921.470, 117.000],
  ["M9", 916.088, 103.000],
  ["M9", 916.088, 105.000],
  ["M9", 916.088, 107.000],
  ["M9", 916.088, 109.000],
  ["M9", 916.088, 111.000],
  ["M9", 916.088, 113.000],
  ["M9", 916.088, 115.000],
  ["M9", 916.088, 117.000],
  ["M9", 975.290, 53.000],
  ["M9", 975.290, 55.000],
  ["M9", 975.290, 57.000],
  ["M9", 975.290, 59.000],
  ["M9", 975.290, 61.000],
  ["M9", 975.290, 63.000],
  ["M9", 975.290, 65.000],
  ["M9", 975.290, 67.000],
  ["M9", 969.908, 53.000],
  ["M9", 969.908, 55.000],
  ["M9", 969.908, 57.000],
  ["M9", 969.908, 59.000],
  ["M9", 969.908, 61.000],
  ["M9", 969.908, 63.000],
  ["M9", 969.908, 65.000],
  ["M9", 969.908, 67.000],
  ["M9", 964.526, 53.000],
  ["M9", 964.526, 55.000],
  ["M9", 964.526, 57.000],
  ["M9", 964.526, 59.000],
  ["M9", 964.526, 61.000],
  ["M9", 964.526, 63.000],
  ["M9", 964.526, 65.000],
  ["M9", 964.526, 67.000],
  ["M9", 1023.728, 3.000],
  ["M9", 1023.728, 5.000],
  ["M9", 1023.728, 7.000],
  ["M9", 1023.728, 9.000],
  ["M9", 1023.728, 11.000],
  ["M9", 1023.728, 13.000],
  ["M9", 1023.728, 15.000],
  ["M9", 1023.728, 17.000],
  ["M9", 1018.346, 3.000],
  ["M9", 1018.346, 5.000],
  ["M9", 1018.346, 7.000],
  ["M9", 1018.346, 9.000],
  ["M9", 1018.346, 11.000],
  ["M9", 1018.346, 13.000],
  ["M9", 1018.346, 15.000],
  ["M9", 1018.346, 17.000],
  ["M9", 1012.964, 3.000],
  ["M9", 1012.964, 5.000],
  ["M9", 1012.964, 7.000],
  ["M9", 1012.964, 9.000],
  ["M9", 1012.964, 11.000],
  ["M9", 1012.964, 13.000],
  ["M9", 1012.964, 15.000],
  ["M9", 1012.964, 17.000],
  ["M9", 1023.728, 103.000],
  ["M9", 1023.728, 105.000],
  ["M9", 1023.728, 107.000],
  ["M9", 1023.728, 109.000],
  ["M9", 1023.728, 111.000],
  ["M9", 1023.728, 113.000],
  ["M9", 1023.728, 115.000],
  ["M9", 1023.728, 117.000],
  ["M9", 1018.346, 103.000],
  ["M9", 1018.346, 105.000],
  ["M9", 1018.346, 107.000],
  ["M9", 1018.346, 109.000],
  ["M9", 1018.346, 111.000],
  ["M9", 1018.346, 113.000],
  ["M9", 1018.346, 115.000],
  ["M9", 1018.346, 117.000],
  ["M9", 1012.964, 103.000],
  ["M9", 1012.964, 105.000],
  ["M9", 1012.964, 107.000],
  ["M9", 1012.964, 109.000],
  ["M9", 1012.964, 111.000],
  ["M9", 1012.964, 113.000],
  ["M9", 1012.964, 115.000],
  ["M9", 1012.964, 117.000],
  ["M9", 248.720, 78.000],
  ["M9", 248.720, 80.000],
  ["M9", 248.720, 82.000],
  ["M9", 248.720, 84.000],
  ["M9", 248.720, 86.000],
  ["M9", 248.720, 88.000],
  ["M9", 248.720, 90.000],
  ["M9", 248.720, 92.000],
  ["M9", 243.338, 78.000],
  ["M9", 243.338, 80.000],
  ["M9", 243.338, 82.000],
  ["M9", 243.338, 84.000],
  ["M9", 243.338, 86.000],
  ["M9", 243.338, 88.000],
  ["M9", 243.338, 90.000],
  ["M9", 243.338, 92.000],
  ["M9", 237.956, 78.000],
  ["M9", 237.956, 80.000],
  ["M9", 237.956, 82.000],
  ["M9", 237.956, 84.000],
  ["M9", 237.956, 86.000],
  ["M9", 237.956, 88.000],
  ["M9", 237.956, 90.000],
  ["M9", 237.956, 92.000]
]
sources.VSS = [
  ["M9", 25.367, 53.000],
  ["M9", 25.367, 55.000],
  ["M9", 25.367, 57.000],
  ["M9", 25.367, 59.000],
  ["M9", 25.367, 61.000],
  ["M9", 25.367, 63.000],
  ["M9", 25.367, 65.000],
  ["M9", 25.367, 67.000],
  ["M9", 19.985, 53.000],
  ["M9", 19.985, 55.000],
  ["M9", 19.985, 57.000],
  ["M9", 19.985, 59.000],
  ["M9", 19.985, 61.000],
  ["M9", 19.985, 63.000],
  ["M9", 19.985, 65.000],
  ["M9", 19.985, 67.000],
  ["M9", 14.603, 53.000],
  ["M9", 14.603, 55.000],
  ["M9", 14.603, 57.000],
  ["M9", 14.603, 59.000],
  ["M9", 14.603, 61.000],
  ["M9", 14.603, 63.000],
  ["M9", 14.603, 65.000],
  ["M9", 14.603, 67.000],
  ["M9", 73.805, 3.000],
  ["M9", 73.805, 5.000],
  ["M9", 73.805, 7.000],
  ["M9", 73.805, 9.000],
  ["M9", 73.805, 11.000],
  ["M9", 73.805, 13.000],
  ["M9", 73.805, 15.000],
  ["M9", 73.805, 17.000],
  ["M9", 68.423, 3.000],
  ["M9", 68.423, 5.000],
  ["M9", 68.423, 7.000],
  ["M9", 68.423, 9.000],
  ["M9", 68.423, 11.000],
  ["M9", 68.423, 13.000],
  ["M9", 68.423, 15.000],
  ["M9", 68.423, 17.000],
  ["M9", 63.041, 3.000],
  ["M9", 63.041, 5.000],
  ["M9", 63.041, 7.000],
  ["M9", 63.041, 9.000],
  ["M9", 63.041, 11.000],
  ["M9", 63.041, 13.000],
  ["M9", 63.041, 15.000],
  ["M9", 63.041, 17.000],
  ["M9", 122.243, 53.000],
  ["M9", 122.243, 55.000],
  ["M9", 122.243, 57.000],
  ["M9", 122.243, 59.000],
  ["M9", 122.243, 61.000],
  ["M9", 122.243, 63.000],
  ["M9", 122.243, 65.000],
  ["M9", 122.243, 67.000],
  ["M9", 116.861, 53.000],
  ["M9", 116.861, 55.000],
  ["M9", 116.861, 57.000],
  ["M9", 116.861, 59.000],
  ["M9", 116.861, 61.000],
  ["M9", 116.861, 63.000],
  ["M9", 116.861, 65.000],
  ["M9", 116.861, 67.000],
  ["M9", 176.063, 3.000],
  ["M9", 176.063, 5.000],
  ["M9", 176.063, 7.000],
  ["M9", 176.063, 9.000],
  ["M9", 176.063, 11.000],
  ["M9", 176.063, 13.000],
  ["M9", 176.063, 15.000],
  ["M9", 176.063, 17.000],
  ["M9", 170.681, 3.000],
  ["M9", 170.681, 5.000],
  ["M9", 170.681, 7.000],
  ["M9", 170.681, 9.000],
  ["M9", 170.681, 11.000],
  ["M9", 170.681, 13.000],
  ["M9", 170.681, 15.000],
  ["M9", 170.681, 17.000],
  ["M9", 165.299, 3.000],
  ["M9", 165.299, 5.000],
  ["M9", 165.299, 7.000],
  ["M9", 165.299, 9.000],
  ["M9", 165.299, 11.000],
  ["M9", 165.299, 13.000],
  ["M9", 165.299, 15.000],
  ["M9", 165.299, 17.000],
  ["M9", 224.501, 53.000],
  ["M9", 224.501, 55.000],
  ["M9", 224.501, 57.000],
  ["M9", 224.501, 59.000],
  ["M9", 224.501, 61.000],
  ["M9", 224.501, 63.000],
  ["M9", 224.501, 65.000],
  ["M9", 224.501, 67.000],
  ["M9", 219.119, 53.000],
  ["M9", 219.119, 55.000],
  ["M9", 219.119, 57.000],
  ["M9", 219.119, 59.000],
  ["M9", 219.119, 61.000],
  ["M9", 219.119, 63.000],
  ["M9", 219.119, 65.000],
  ["M9", 219.119, 67.000],
  ["M9", 213.737, 53.000],
  ["M9", 213.737, 55.000],
  ["M9", 213.737, 57.000],
  ["M9", 213.737, 59.000],
  ["M9", 213.737, 61.000],
  ["M9", 213.737, 63.000],
  ["M9", 213.737, 65.000],
  ["M9", 213.737, 67.000],
  ["M9", 272.939, 3.000],
  ["M9", 272.939, 5.000],
  ["M9", 272.939, 7.000],
  ["M9", 272.939, 9.000],
  ["M9", 272.939, 11.000],
  ["M9", 272.939, 13.000],
  ["M9", 272.939, 15.000],
  ["M9", 272.939, 17.000],
  ["M9", 267.557, 3.000],
  ["M9", 267.557, 5.000],
  ["M9", 267.557, 7.000],
  ["M9", 267.557, 9.000],
  ["M9", 267.557, 11.000],
  ["M9", 267.557, 13.000],
  ["M9", 267.557, 15.000],
  ["M9", 267.557, 17.000],
  ["M9", 272.939, 103.000],
  ["M9", 272.939, 105.000],
  ["M9", 272.939, 107.000],
  ["M9", 272.939, 109.000],
  ["M9", 272.939, 111.000],
  ["M9", 272.939, 113.000],
  ["M9", 272.939, 115.000],
  ["M9", 272.939, 117.000],
  ["M9", 267.557, 103.000],
  ["M9", 267.557, 105.000],
  ["M9", 267.557, 107.000],
  ["M9", 267.557, 109.000],
  ["M9", 267.557, 111.000],
  ["M9", 267.557, 113.000],
  ["M9", 267.557, 115.000],
  ["M9", 267.557, 117.000],
  ["M9", 326.759, 53.000],
  ["M9", 326.759, 55.000],
  ["M9", 326.759, 57.000],
  ["M9", 326.759, 59.000],
  ["M9", 326.759, 61.000],
  ["M9", 326.759, 63.000],
  ["M9", 326.759, 65.000],
  ["M9", 326.759, 67.000],
  ["M9", 321.377, 53.000],
  ["M9", 321.377, 55.000],
  ["M9", 321.377, 57.000],
  ["M9", 321.377, 59.000],
  ["M9", 321.377, 61.000],
  ["M9", 321.377, 63.000],
  ["M9", 321.377, 65.000],
  ["M9", 321.377, 67.000],
  ["M9", 315.995, 53.000],
  ["M9", 315.995, 55.000],
  ["M9", 315.995, 57.000],
  ["M9", 315.995, 59.000],
  ["M9", 315.995, 61.000],
  ["M9", 315.995, 63.000],
  ["M9", 315.995, 65.000],
  ["M9", 315.995, 67.000],
  ["M9", 375.197, 3.000],
  ["M9", 375.197, 5.000],
  ["M9", 375.197, 7.000],
  ["M9", 375.197, 9.000],
  ["M9", 375.197, 11.000],
  ["M9", 375.197, 13.000],
  ["M9", 375.197, 15.000],
  ["M9", 375.197, 17.000],
  ["M9", 369.815, 3.000],
  ["M9", 369.815, 5.000],
  ["M9", 369.815, 7.000],
  ["M9", 369.815, 9.000],
  ["M9", 369.815, 11.000],
  ["M9", 369.815, 13.000],
  ["M9", 369.815, 15.000],
  ["M9", 369.815, 17.000],
  ["M9", 364.433, 3.000],
  ["M9", 364.433, 5.000],
  ["M9", 364.433, 7.000],
  ["M9", 364.433, 9.000],
  ["M9", 364.433, 11.000],
  ["M9", 364.433, 13.000],
  ["M9", 364.433, 15.000],
  ["M9", 364.433, 17.000],
  ["M9", 375.197, 103.000],
  ["M9", 375.197, 105.000],
  ["M9", 375.197, 107.000],
  ["M9", 375.197, 109.000],
  ["M9", 375.197, 111.000],
  ["M9", 375.197, 113.000],
  ["M9", 375.197, 115.000],
  ["M9", 375.197, 117.000],
  ["M9", 369.815, 103.000],
  ["M9", 369.815, 105.000],
  ["M9", 369.815, 107.000],
  ["M9", 369.815, 109.000],
  ["M9", 369.815, 111.000],
  ["M9", 369.815, 113.000],
  ["M9", 369.815, 115.000],
  ["M9", 369.815, 117.000],
  ["M9", 364.433, 103.000],
  ["M9", 364.433, 105.000],
  ["M9", 364.433, 107.000],
  ["M9", 364.433, 109.000],
  ["M9", 364.433, 111.000],
  ["M9", 364.433, 113.000],
  ["M9", 364.433, 115.000],
  ["M9", 364.433, 117.000],
  ["M9", 423.635, 53.000],
  ["M9", 423.635, 55.000],
  ["M9", 423.635, 57.000],
  ["M9", 423.635, 59.000],
  ["M9", 423.635, 61.000],
  ["M9", 423.635, 63.000],
  ["M9", 423.635, 65.000],
  ["M9", 423.635, 67.000],
  ["M9", 418.253, 53.000],
  ["M9", 418.253, 55.000],
  ["M9", 418.253, 57.000],
  ["M9", 418.253, 59.000],
  ["M9", 418.253, 61.000],
  ["M9", 418.253, 63.000],
  ["M9", 418.253, 65.000],
  ["M9", 418.253, 67.000],
  ["M9", 412.871, 53.000],
  ["M9", 412.871, 55.000],
  ["M9", 412.871, 57.000],
  ["M9", 412.871, 59.000],
  ["M9", 412.871, 61.000],
  ["M9", 412.871, 63.000],
  ["M9", 412.871, 65.000],
  ["M9", 412.871, 67.000],
  ["M9", 472.073, 3.000],
  ["M9", 472.073, 5.000],
  ["M9", 472.073, 7.000],
  ["M9", 472.073, 9.000],
  ["M9", 472.073, 11.000],
  ["M9", 472.073, 13.000],
  ["M9", 472.073, 15.000],
  ["M9", 472.073, 17.000],
  ["M9", 466.691, 3.000],
  ["M9", 466.691, 5.000],
  ["M9", 466.691, 7.000],
  ["M9", 466.691, 9.000],
  ["M9", 466.691, 11.000],
  ["M9", 466.691, 13.000],
  ["M9", 466.691, 15.000],
  ["M9", 466.691, 17.000],
  ["M9", 472.073, 103.000],
  ["M9", 472.073, 105.000],
  ["M9", 472.073, 107.000],
  ["M9", 472.073, 109.000],
  ["M9", 472.073, 111.000],
  ["M9", 472.073, 113.000],
  ["M9", 472.073, 115.000],
  ["M9", 472.073, 117.000],
  ["M9", 466.691, 103.000],
  ["M9", 466.691, 105.000],
  ["M9", 466.691, 107.000],
  ["M9", 466.691, 109.000],
  ["M9", 466.691, 111.000],
  ["M9", 466.691, 113.000],
  ["M9", 466.691, 115.000],
  ["M9", 466.691, 117.000],
  ["M9", 525.893, 53.000],
  ["M9", 525.893, 55.000],
  ["M9", 525.893, 57.000],
  ["M9", 525.893, 59.000],
  ["M9", 525.893, 61.000],
  ["M9", 525.893, 63.000],
  ["M9", 525.893, 65.000],
  ["M9", 525.893, 67.000],
  ["M9", 520.511, 53.000],
  ["M9", 520.511, 55.000],
  ["M9", 520.511, 57.000],
  ["M9", 520.511, 59.000],
  ["M9", 520.511, 61.000],
  ["M9", 520.511, 63.000],
  ["M9", 520.511, 65.000],
  ["M9", 520.511, 67.000],
  ["M9", 515.129, 53.000],
  ["M9", 515.129, 55.000],
  ["M9", 515.129, 57.000],
  ["M9", 515.129, 59.000],
  ["M9", 515.129, 61.000],
  ["M9", 515.129, 63.000],
  ["M9", 515.129, 65.000],
  ["M9", 515.129, 67.000],
  ["M9", 574.331, 3.000],
  ["M9", 574.331, 5.000],
  ["M9", 574.331, 7.000],
  ["M9", 574.331, 9.000],
  ["M9", 574.331, 11.000],
  ["M9", 574.331, 13.000],
  ["M9", 574.331, 15.000],
  ["M9", 574.331, 17.000],
  ["M9", 568.949, 3.000],
  ["M9", 568.949, 5.000],
  ["M9", 568.949, 7.000],
  ["M9", 568.949, 9.000],
  ["M9", 568.949, 11.000],
  ["M9", 568.949, 13.000],
  ["M9", 568.949, 15.000],
  ["M9", 568.949, 17.000],
  ["M9", 563.567, 3.000],
  ["M9", 563.567, 5.000],
  ["M9", 563.567, 7.000],
  ["M9", 563.567, 9.000],
  ["M9", 563.567, 11.000],
  ["M9", 563.567, 13.000],
  ["M9", 563.567, 15.000],
  ["M9", 563.567, 17.000],
  ["M9", 574.331, 103.000],
  ["M9", 574.331, 105.000],
  ["M9", 574.331, 107.000],
  ["M9", 574.331, 109.000],
  ["M9", 574.331, 111.000],
  ["M9", 574.331, 113.000],
  ["M9", 574.331, 115.000],
  ["M9", 574.331, 117.000],
  ["M9", 568.949, 103.000],
  ["M9", 568.949, 105.000],
  ["M9", 568.949, 107.000],
  ["M9", 568.949, 109.000],
  ["M9", 568.949, 111.000],
  ["M9", 568.949, 113.000],
  ["M9", 568.949, 115.000],
  ["M9", 568.949, 117.000],
  ["M9", 563.567, 103.000],
  ["M9", 563.567, 105.000],
  ["M9", 563.567, 107.000],
  ["M9", 563.567, 109.000],
  ["M9", 563.567, 111.000],
  ["M9", 563.567, 113.000],
  ["M9", 563.567, 115.000],
  ["M9", 563.567, 117.000],
  ["M9", 622.769, 53.000],
  ["M9", 622.769, 55.000],
  ["M9", 622.769, 57.000],
  ["M9", 622.769, 59.000],
  ["M9", 622.769, 61.000],
  ["M9", 622.769, 63.000],
  ["M9", 622.769, 65.000],
  ["M9", 622.769, 67.000],
  ["M9", 617.387, 53.000],
  ["M9", 617.387, 55.000],
  ["M9", 617.387, 57.000],
  ["M9", 617.387, 59.000],
  ["M9", 617.387, 61.000],
  ["M9", 617.387, 63.000],
  ["M9", 617.387, 65.000],
  ["M9", 617.387, 67.000],
  ["M9", 676.589, 3.000],
  ["M9", 676.589, 5.000],
  ["M9", 676.589, 7.000],
  ["M9", 676.589, 9.000],
  ["M9", 676.589, 11.000],
  ["M9", 676.589, 13.000],
  ["M9", 676.589, 15.000],
  ["M9", 676.589, 17.000],
  ["M9", 671.207, 3.000],
  ["M9", 671.207, 5.000],
  ["M9", 671.207, 7.000],
  ["M9", 671.207, 9.000],
  ["M9", 671.207, 11.000],
  ["M9", 671.207, 13.000],
  ["M9", 671.207, 15.000],
  ["M9", 671.207, 17.000],
  ["M9", 665.825, 3.000],
  ["M9", 665.825, 5.000],
  ["M9", 665.825, 7.000],
  ["M9", 665.825, 9.000],
  ["M9", 665.825, 11.000],
  ["M9", 665.825, 13.000],
  ["M9", 665.825, 15.000],
  ["M9", 665.825, 17.000],
  ["M9", 676.589, 103.000],
  ["M9", 676.589, 105.000],
  ["M9", 676.589, 107.000],
  ["M9", 676.589, 109.000],
  ["M9", 676.589, 111.000],
  ["M9", 676.589, 113.000],
  ["M9", 676.589, 115.000],
  ["M9", 676.589, 117.000],
  ["M9", 671.207, 103.000],
  ["M9", 671.207, 105.000],
  ["M9", 671.207, 107.000],
  ["M9", 671.207, 109.000],
  ["M9", 671.207, 111.000],
  ["M9", 671.207, 113.000],
  ["M9", 671.207, 115.000],
  ["M9", 671.207, 117.000],
  ["M9", 665.825, 103.000],
  ["M9", 665.825, 105.000],
  ["M9", 665.825, 107.000],
  ["M9", 665.825, 109.000],
  ["M9", 665.825, 111.000],
  ["M9", 665.825, 113.000],
  ["M9", 665.825, 115.000],
  ["M9", 665.825, 117.000],
  ["M9", 725.027, 53.000],
  ["M9", 725.027, 55.000],
  ["M9", 725.027, 57.000],
  ["M9", 725.027, 59.000],
  ["M9", 725.027, 61.000],
  ["M9", 725.027, 63.000],
  ["M9", 725.027, 65.000],
  ["M9", 725.027, 67.000],
  ["M9", 719.645, 53.000],
  ["M9", 719.645, 55.000],
  ["M9", 719.645, 57.000],
  ["M9", 719.645, 59.000],
  ["M9", 719.645, 61.000],
  ["M9", 719.645, 63.000],
  ["M9", 719.645, 65.000],
  ["M9", 719.645, 67.000],
  ["M9", 714.263, 53.000],
  ["M9", 714.263, 55.000],
  ["M9", 714.263, 57.000],
  ["M9", 714.263, 59.000],
  ["M9", 714.263, 61.000],
  ["M9", 714.263, 63.000],
  ["M9", 714.263, 65.000],
  ["M9", 714.263, 67.000],
  ["M9", 773.465, 3.000],
  ["M9", 773.465, 5.000],
  ["M9", 773.465, 7.000],
  ["M9", 773.465, 9.000],
  ["M9", 773.465, 11.000],
  ["M9", 773.465, 13.000],
  ["M9", 773.465, 15.000],
  ["M9", 773.465, 17.000],
  ["M9", 768.083, 3.000],
  ["M9", 768.083, 5.000],
  ["M9", 768.083, 7.000],
  ["M9", 768.083, 9.000],
  ["M9", 768.083, 11.000],
  ["M9", 768.083, 13.000],
  ["M9", 768.083, 15.000],
  ["M9", 768.083, 17.000],
  ["M9", 773.465, 103.000],
  ["M9", 773.465, 105.000],
  ["M9", 773.465, 107.000],
  ["M9", 773.465, 109.000],
  ["M9", 773.465, 111.000],
  ["M9", 773.465, 113.000],
  ["M9", 773.465, 115.000],
  ["M9", 773.465, 117.000],
  ["M9", 768.083, 103.000],
  ["M9", 768.083, 105.000],
  ["M9", 768.083, 107.000],
  ["M9", 768.083, 109.000],
  ["M9", 768.083, 111.000],
  ["M9", 768.083, 113.000],
  ["M9", 768.083, 115.000],
  ["M9", 768.083, 117.000],
  ["M9", 821.903, 53.000],
  ["M9", 821.903, 55.000],
  ["M9", 821.903, 57.000],
  ["M9", 821.903, 59.000],
  ["M9", 821.903, 61.000],
  ["M9", 821.903, 63.000],
  ["M9", 821.903, 65.000],
  ["M9", 821.903, 67.000],
  ["M9", 816.521, 53.000],
  ["M9", 816.521, 55.000],
  ["M9", 816.521, 57.000],
  ["M9", 816.521, 59.000],
  ["M9", 816.521, 61.000],
  ["M9", 816.521, 63.000],
  ["M9", 816.521, 65.000],
  ["M9", 816.521, 67.000],
  ["M9", 875.723, 3.000],
  ["M9", 875.723, 5.000],
  ["M9", 875.723, 7.000],
  ["M9", 875.723, 9.000],
  ["M9", 875.723, 11.000],
  ["M9", 875.723, 13.000],
  ["M9", 875.723, 15.000],
  ["M9", 875.723, 17.000],
  ["M9", 870.341, 3.000],
  ["M9", 870.341, 5.000],
  ["M9", 870.341, 7.000],
  ["M9", 870.341, 9.000],
  ["M9", 870.341, 11.000],
  ["M9", 870.341, 13.000],
  ["M9", 870.341, 15.000],
  ["M9", 870.341, 17.000],
  ["M9", 864.959, 3.000],
  ["M9", 864.959, 5.000],
  ["M9", 864.959, 7.000],
  ["M9", 864.959, 9.000],
  ["M9", 864.959, 11.000],
  ["M9", 864.959, 13.000],
  ["M9", 864.959, 15.000],
  ["M9", 864.959, 17.000],
  ["M9", 875.723, 103.000],
  ["M9", 875.723, 105.000],
  ["M9", 875.723, 107.000],
  ["M9", 875.723, 109.000],
  ["M9", 875.723, 111.000],
  ["M9", 875.723, 113.000],
  ["M9", 875.723, 115.000],
  ["M9", 875.723, 117.000],
  ["M9", 870.341, 103.000],
  ["M9", 870.341, 105.000],
  ["M9", 870.341, 107.000],
  ["M9", 870.341, 109.000],
  ["M9", 870.341, 111.000],
  ["M9", 870.341, 113.000],
  ["M9", 870.341, 115.000],
  ["M9", 870.341, 117.000],
  ["M9", 864.959, 103.000],
  ["M9", 864.959, 105.000],
  ["M9", 864.959, 107.000],
  ["M9", 864.959, 109.000],
  ["M9", 864.959, 111.000],
  ["M9", 864.959, 113.000],
  ["M9", 864.959, 115.000],
  ["M9", 864.959, 117.000],
  ["M9", 924.161, 53.000],
  ["M9", 924.161, 55.000],
  ["M9", 924.161, 57.000],
  ["M9", 924.161, 59.000],
  ["M9", 924.161, 61.000],
  ["M9", 924.161, 63.000],
  ["M9", 924.161, 65.000],
  ["M9", 924.161, 67.000],
  ["M9", 918.779, 53.000],
  ["M9", 918.779, 55.000],
  ["M9", 918.779, 57.000],
  ["M9", 918.779, 59.000],
  ["M9", 918.779, 61.000],
  ["M9", 918.779, 63.000],
  ["M9", 918.779, 65.000],
  ["M9", 918.779, 67.000],
  ["M9", 913.397, 53.000],
  ["M9", 913.397, 55.000],
  ["M9", 913.397, 57.000],
  ["M9", 913.397, 59.000],
  ["M9", 913.397, 61.000],
  ["M9", 913.397, 63.000],
  ["M9", 913.397, 65.000],
  ["M9", 913.397, 67.000],
  ["M9", 972.599, 3.000],
  ["M9", 972.599, 5.000],
  ["M9", 972.599, 7.000],
  ["M9", 972.599, 9.000],
  ["M9", 972.599, 11.000],
  ["M9", 972.599, 13.000],
  ["M9", 972.599, 15.000],
  ["M9", 972.599, 17.000],
  ["M9", 967.217, 3.000],
  ["M9", 967.217, 5.000],
  ["M9", 967.217, 7.000],
  ["M9", 967.217, 9.000],
  ["M9", 967.217, 11.000],
  ["M9", 967.217, 13.000],
  ["M9", 967.217, 15.000],
  ["M9", 967.217, 17.000],
  ["M9", 972.599, 103.000],
  ["M9", 972.599, 105.000],
  ["M9", 972.599, 107.000],
  ["M9", 972.599, 109.000],
  ["M9", 972.599, 111.000],
  ["M9", 972.599, 113.000],
  ["M9", 972.599, 115.000],
  ["M9", 972.599, 117.000],
  ["M9", 967.217, 103.000],
  ["M9", 967.217, 105.000],
  ["M9", 967.217, 107.000],
  ["M9", 967.217, 109.000],
  ["M9", 967.217, 111.000],
  ["M9", 967.217, 113.000],
  ["M9", 967.217, 115.000],
  ["M9", 967.217, 117.000],
  ["M9", 1026.419, 53.000],
  ["M9", 1026.419, 55.000],
  ["M9", 1026.419, 57.000],
  ["M9", 1026.419, 59.000],
  ["M9", 1026.419, 61.000],
  ["M9", 1026.419, 63.000],
  ["M9", 1026.419, 65.000],
  ["M9", 1026.419, 67.000],
  ["M9", 1021.037, 53.000],
  ["M9", 1021.037, 55.000],
  ["M9", 1021.037, 57.000],
  ["M9", 1021.037, 59.000],
  ["M9", 1021.037, 61.000],
  ["M9", 1021.037, 63.000],
  ["M9", 1021.037, 65.000],
  ["M9", 1021.037, 67.000],
  ["M9", 1015.655, 53.000],
  ["M9", 1015.655, 55.000],
  ["M9", 1015.655, 57.000],
  ["M9", 1015.655, 59.000],
  ["M9", 1015.655, 61.000],
  ["M9", 1015.655, 63.000],
  ["M9", 1015.655, 65.000],
  ["M9", 1015.655, 67.000],
  ["M9", 251.411, 103.000],
  ["M9", 251.411, 105.000],
  ["M9", 251.411, 107.000],
  ["M9", 251.411, 109.000],
  ["M9", 251.411, 111.000],
  ["M9", 251.411, 113.000],
  ["M9", 251.411, 115.000],
  ["M9", 251.411, 117.000],
  ["M9", 246.029, 103.000],
  ["M9", 246.029, 105.000],
  ["M9", 246.029, 107.000],
  ["M9", 246.029, 109.000],
  ["M9", 246.029, 111.000],
  ["M9", 246.029, 113.000],
  ["M9", 246.029, 115.000],
  ["M9", 246.029, 117.000],
  ["M9", 240.647, 103.000],
  ["M9", 240.647, 105.000],
  ["M9", 240.647, 107.000],
  ["M9", 240.647, 109.000],
  ["M9", 240.647, 111.000],
  ["M9", 240.647, 113.000],
  ["M9", 240.647, 115.000],
  ["M9", 240.647, 117.000]
]
