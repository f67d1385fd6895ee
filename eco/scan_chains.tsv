# chain  flops
0 1465
1 1465
2 1465
3 1465
4 1465
5 1465
6 1460
7 1464
