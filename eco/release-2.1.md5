7fc659805fbe850fce6446bf4375fe64  build/flow/read_until_filter_eco/final.odb
95873c4722cc7c45395d44307048bdf4  build/flow/read_until_filter_eco/final.def
c3b9c61dc3426b306d405b6294729ba8  build/flow/read_until_filter_eco/final.v
7cbd9d45dd74db5570bb979fd060ad76  build/flow/read_until_filter_eco/final.gds
