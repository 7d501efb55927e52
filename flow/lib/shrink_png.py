# shrink_png.py IN OUT K: a layout picture averaged over K x K pixels, for the documents
import sys, zlib, struct, numpy as np
def read_png(path):
    data = open(path,'rb').read(); assert data[:8]==b'\x89PNG\r\n\x1a\n'
    pos=8; idat=b''; 
    while pos < len(data):
        n,=struct.unpack('>I',data[pos:pos+4]); t=data[pos+4:pos+8]; c=data[pos+8:pos+8+n]; pos+=12+n
        if t==b'IHDR': w,h,bd,ct,_,_,il=struct.unpack('>IIBBBBB',c)
        elif t==b'IDAT': idat+=c
    assert bd==8 and il==0 and ct in (2,6), (bd,ct,il)
    ch = 3 if ct==2 else 4
    raw = zlib.decompress(idat); stride=w*ch
    out=np.zeros((h,stride),dtype=np.uint8); prev=np.zeros(stride,dtype=np.int32)
    p=0
    for y in range(h):
        f=raw[p]; line=np.frombuffer(raw[p+1:p+1+stride],dtype=np.uint8).astype(np.int32); p+=1+stride
        if f==0: cur=line
        elif f==2: cur=(line+prev)&255
        else:
            cur=np.zeros(stride,dtype=np.int32)
            for x in range(stride):
                a=cur[x-ch] if x>=ch else 0; b=prev[x]; cc=prev[x-ch] if x>=ch else 0
                if f==1: pr=a
                elif f==3: pr=(a+b)//2
                else:
                    pa=abs(b-cc); pb=abs(a-cc); pc=abs(a+b-2*cc)
                    pr = a if (pa<=pb and pa<=pc) else (b if pb<=pc else cc)
                cur[x]=(line[x]+pr)&255
        out[y]=cur; prev=cur
    return out.reshape(h,w,ch)[:,:,:3]
def write_png(path,img):
    h,w,_=img.shape
    raw=b''.join(b'\x00'+img[y].tobytes() for y in range(h))
    def chunk(t,c): return struct.pack('>I',len(c))+t+c+struct.pack('>I',zlib.crc32(t+c)&0xffffffff)
    open(path,'wb').write(b'\x89PNG\r\n\x1a\n'+chunk(b'IHDR',struct.pack('>IIBBBBB',w,h,8,2,0,0,0))+chunk(b'IDAT',zlib.compress(raw,9))+chunk(b'IEND',b''))
img=read_png(sys.argv[1]); k=int(sys.argv[3])
h,w,_=img.shape; img=img[:h//k*k,:w//k*k].reshape(h//k,k,w//k,k,3).mean(axis=(1,3)).astype(np.uint8)
write_png(sys.argv[2],img)
