07642ca81833bb54fae3c5b5a567f057e0433d358a76e8e9fa8141b59c0f4be6  xpic_cru.def
1e64b443f95c1ba8cf02f2d885ecd0d81acefa6d17404095d38a46e9de64da1e  xpic_cru.v
