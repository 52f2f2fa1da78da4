.. make l128-spare-table writes this file from the spare stage's group report.

The 72 spare groups of run D5 (17 control, 55 data path), each at the point its cells were placed around, in um
from the lower-left corner:

=========  =========  ========  ========  =========  =========  ========  ========  =========  =========  ========  ========
group      kind       x (um)    y (um)    group      kind       x (um)    y (um)    group      kind       x (um)    y (um)
=========  =========  ========  ========  =========  =========  ========  ========  =========  =========  ========  ========
spare_d00  data path  13.4      131.4     spare_d01  data path  13.9      41.4      spare_d02  data path  13.9      71.4
spare_d03  data path  13.9      101.4     spare_d04  data path  28.4      56.4      spare_d05  data path  28.4      86.4
spare_d06  data path  28.4      116.4     spare_d07  data path  39.6      41.4      spare_d08  data path  39.6      71.4
spare_d09  data path  39.6      101.4     spare_d10  data path  39.6      131.4     spare_d11  data path  39.6      161.4
spare_d12  data path  76.6      11.4      spare_d13  data path  76.6      41.4      spare_d14  data path  76.6      71.4
spare_d15  data path  76.6      101.4     spare_d16  data path  76.6      131.4     spare_d17  data path  76.6      161.4
spare_d18  data path  88.4      2.3       spare_d19  data path  88.4      26.4      spare_d20  data path  88.4      56.4
spare_d21  data path  88.4      86.4      spare_d22  data path  88.4      116.4     spare_d23  data path  88.4      146.4
spare_d24  data path  88.4      170.5     spare_d25  data path  103.4     11.4      spare_d26  data path  103.4     41.4
spare_d27  data path  103.4     71.4      spare_d28  data path  103.4     101.4     spare_d29  data path  103.4     131.4
spare_d30  data path  103.4     161.4     spare_d31  data path  118.4     2.3       spare_d32  data path  118.4     26.4
spare_d33  data path  118.4     56.4      spare_d34  data path  118.4     86.4      spare_d35  data path  118.4     116.4
spare_d36  data path  118.4     146.4     spare_d37  data path  118.4     170.5     spare_d38  data path  133.4     11.4
spare_d39  data path  133.4     41.4      spare_d40  data path  133.4     71.4      spare_d41  data path  133.4     101.4
spare_d42  data path  133.4     131.4     spare_d43  data path  133.4     161.4     spare_d44  data path  148.4     2.3
spare_d45  data path  148.4     26.4      spare_d46  data path  148.4     56.4      spare_d47  data path  148.4     86.4
spare_d48  data path  148.4     116.4     spare_c00  control    148.4     146.4     spare_c01  control    148.4     170.5
spare_d49  data path  150.4     40.8      spare_d50  data path  163.4     101.4     spare_c02  control    163.4     131.4
spare_c03  control    163.4     161.4     spare_d51  data path  178.4     87.5      spare_c04  control    178.4     116.4
spare_c05  control    178.4     146.4     spare_c06  control    178.4     170.5     spare_d52  data path  188.2     53.2
spare_d53  data path  193.4     41.4      spare_d54  data path  193.4     71.4      spare_c07  control    193.4     101.4
spare_c08  control    193.4     131.4     spare_c09  control    193.4     161.4     spare_c10  control    208.4     56.4
spare_c11  control    208.4     86.4      spare_c12  control    208.4     116.4     spare_c13  control    208.4     146.4
spare_c14  control    216.6     48.6      spare_c15  control    219.6     71.4      spare_c16  control    219.6     101.4
=========  =========  ========  ========  =========  =========  ========  ========  =========  =========  ========  ========
