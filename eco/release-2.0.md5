39ed2314a636996d35578e8c6afff274  build/flow/pe_cluster/final.odb
7d5637d1a853da0e482dd68737786ef8  build/flow/pe_cluster/final.def
977fcb0f126fa4772354be945e9656f5  build/flow/pe_cluster/final.v
74d63c606236ad962e340d5c0ec77e2a  build/flow/read_until_filter/final.odb
d0a8afbe564ed853fd35a9bdb9dc4e9d  build/flow/read_until_filter/final.def
d008b7f67453f3e4ea01164700a1f0c2  build/flow/read_until_filter/final.v
0902f60a869415f4d793777c6d0a843e  build/flow/pe_cluster/final.gds
9b660a212806096f164d874cd7719e73  build/flow/read_until_filter/final.gds
