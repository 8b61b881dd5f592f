5dc0374aecb3a37700bcd5248f7e502632de38211f008f3da0105c764b6856bc  xpic_cru.def
83a917f380f375dc3038ae8037d5870572aae196b5b24ba73ba513f5f82de264  xpic_cru.v
