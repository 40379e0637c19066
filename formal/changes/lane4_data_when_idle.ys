# defines: -DLANE=4
