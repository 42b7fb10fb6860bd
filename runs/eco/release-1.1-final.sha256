d09e8a1e89aab9113fc7b434cfe7aa813b9ddef376c9be62969a358e988e8e2a  build/eco/dpt_lane/final.def
d9f7899ba7c2d7a0571ddb1a260a9afde3f8f9e5e7f442818bd79d52b062a002  build/eco/kiewa_dpt/final.def
