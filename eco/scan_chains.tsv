# chain  flops
0 1464
1 1465
2 1465
3 1465
4 1465
5 1465
6 1465
7 1465
