b15dd6c7381c243b29a2ec6013284eae  build/flow/pe_cluster/final.def
7b879e31b93906478aec6e2e95473631  build/flow/read_until_filter/final.def
