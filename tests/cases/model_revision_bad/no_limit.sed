s/update = (sum > 17'(limit)) ? limit : sum\[15:0\];/update = sum[16] ? 16'hFFFF : sum[15:0];/
