release,commit,view,digest,rebuild
1.0,e8f1f4c,def,fd674c9fb9afd6d92730a2ae3f3717af51c8a279a0088ea7f3835adc270dfb43,fresh clone of e8f1f4c and of 92d596d
1.0,e8f1f4c,gds,4a30f7c7ea3b7cd0b93696720d81207fd72d92f884c01a2e20b053337f7ec0a5,fresh clone of e8f1f4c and of 92d596d
1.2,92d596d,def,2279e9fed98e392eb0323bda3e6f50d45fa5184c8c224d7734ad57aee88a710e,fresh clone of 92d596d
1.2,92d596d,gds,0961a8960fda219c2d4bab1a0cadd1fc12c12c3d07657f7d1ba3c0399f5e61d9,fresh clone of 92d596d
1.3,3bc343d,def,ebb15a5ec2bf6b22135a841b5d6bf2258d349df2f465f849608b8f88c03ccd60,fresh clone of 3bc343d (make signoff)
1.3,3bc343d,gds,5dcf9d28b93648ed396be8824487830ed74a394a78f234e63285934c7ef26f9b,fresh clone of 3bc343d (make signoff)
1.4,fc0d70b,def,a2abe6a8b47c388884f1d2f13e4e736a642b84674215067de2d799287bc76b51,fresh clone of fc0d70b (make signoff)
1.4,fc0d70b,gds,60304ceacdac84b23ab9b4f5577f5cb603fce40af8580b4161774e001d83ca38,fresh clone of fc0d70b (make signoff)
