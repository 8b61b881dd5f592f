fa3a29b9f7834fec73c91b0b5551475174bb9ac7466fbbbcf72a18beb72afa66  xpic_cru.def
a06b119ec9ef3267cd322a4370f1f00625b130a12402132793fc216e242cda48  xpic_cru.v
