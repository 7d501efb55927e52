from .stream import parse_record_packet
from .top import LANES, CoreInputs, StateInputs, Top, clock_edges


class Host:
    """Drives a Top model as the front end, the detector and the state stream host would.

    Sample beats are offered in order, and every accepted beat is answered by the labels that
    label_for(beat) returns, latency core cycles after its transfer."""

    def __init__(self, top=None, latency=5, label_for=None, core_ps=1299, state_ps=1499):
        if not 2 <= latency <= 16:
            raise ValueError("sample-to-label latency must be 2 to 16")
        self.top = top or Top()
        self.latency = latency
        self.label_for = label_for or (lambda beat: [None] * LANES)
        self.edges = clock_edges(core_ps, state_ps)
        self.core_cycle = 0
        self.core_rst_n = 1
        self.state_rst_n = 1
        self.samples = []
        self.labels = {}
        self.stream_in = []
        self.stream_out = []
        self.packet = []
        self.packets = []
        self.models = []
        self.outcomes = []
        self.tready = 0
        self.out_ready = 1

    def send(self, beats):
        for i, beat in enumerate(beats):
            self.stream_in.append((beat, int(i == len(beats) - 1)))

    def offer(self, beats):
        self.samples.extend(beats)

    def records(self):
        """Every record returned so far, as (lane, slot, type, record)."""
        result = []
        for packet in self.packets:
            parsed = parse_record_packet(packet)
            if parsed:
                result.extend(parsed)
        return result

    def _core(self):
        t = self.core_cycle
        inputs = CoreInputs(rst_n=self.core_rst_n)
        if self.samples:
            inputs.smp_tdata = self.samples[0]
            inputs.smp_tvalid = 1
        for lane, label in enumerate(self.labels.pop(t, [None] * LANES)):
            if label is not None:
                inputs.lbl_valid |= 1 << lane
                inputs.lbl_data |= label << (16 * lane)

        # tready falls with the reset port, or in revision E after the reset's first edge
        if inputs.smp_tvalid and self.tready and (self.core_rst_n or self.top.revision_e):
            beat = self.samples.pop(0)
            self.labels[t + self.latency] = self.label_for(beat)
        out = self.top.step_core(inputs)
        self.tready = out.smp_tready

        for lane in range(LANES):
            if out.labels[lane] is not None:
                self.outcomes.append((t, lane, out.labels[lane]))
            if out.mdl_valid >> lane & 1:
                slot = (out.mdl_slot >> (7 * lane)) & 0x7F
                word = (out.mdl_data >> (320 * lane)) & ((1 << 320) - 1)
                self.models.append((t, lane, slot, word))
        self.core_cycle = t + 1

    def _state(self):
        inputs = StateInputs(rst_n=self.state_rst_n, st_out_tready=self.out_ready)
        if self.stream_in:
            inputs.st_in_tdata, inputs.st_in_tlast = self.stream_in[0]
            inputs.st_in_tvalid = 1
        if inputs.st_in_tvalid and self.top.st_in_ready and self.state_rst_n:
            self.stream_in.pop(0)
        presented = self.top.presented
        out = self.top.step_state(inputs)
        if not self.state_rst_n:
            self.packet = []
        elif presented is not None and self.out_ready:
            self.packet.append(presented[0])
            if presented[1]:
                self.packets.append(self.packet)
                self.packet = []
        return out

    def run(self, core_cycles):
        end = self.core_cycle + core_cycles
        while self.core_cycle < end:
            if next(self.edges) == "core":
                self._core()
            else:
                self._state()

    def run_until(self, condition, limit=100000):
        end = self.core_cycle + limit
        while not condition():
            if self.core_cycle >= end:
                raise TimeoutError("condition not reached")
            self.run(1)
