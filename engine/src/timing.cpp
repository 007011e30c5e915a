#include <algorithm>
#include <cmath>
#include <set>
#include <stdexcept>

#include "dome/error.h"
#include "dome/shapes.h"
#include "dome/trunk.h"

namespace dome {

namespace {
const double kLn9 = std::log(9.0);
}

Models loadModels(const Problem& problem) {
    Models models;
    models.corners = problem.corners;
    std::set<std::string> wanted;
    for (auto& buffer : problem.buffers) wanted.insert(buffer.name);
    for (auto& mux : problem.muxes) wanted.insert(mux.cell);

    for (auto& corner : problem.corners) {
        CornerLibrary library;
        library.corner = corner;
        auto files = problem.liberty.find(corner);
        if (files == problem.liberty.end()) throw InputError(problem.path + ": corner " + corner + " has no liberty record");
        for (auto& path : files->second) library.libraries.push_back(Library::read(path, wanted));

        std::map<std::string, const LibCell*> cells;
        models.libraries.push_back(std::move(library));
    }

    for (size_t k = 0; k < problem.corners.size(); ++k) {
        const std::string& corner = problem.corners[k];
        std::map<std::string, const LibCell*> cells;
        for (auto& buffer : problem.buffers) {
            const LibCell* cell = models.libraries[k].cell(buffer.name);
            if (!cell) throw InputError(problem.path + ": buffer " + buffer.name + " is in no Liberty file of corner " + corner);
            const TimingArc* arc = combinationalArc(*cell, buffer.input, buffer.output);
            if (!arc || arc->cellFall.empty() || arc->fallTransition.empty() || !cell->pin(buffer.input))
                throw InputError(problem.path + ": buffer " + buffer.name + " has no " + buffer.input + " to " +
                                 buffer.output + " arc at corner " + corner);
            cells[buffer.name] = cell;
        }
        for (auto& mux : problem.muxes) {
            const LibCell* cell = models.libraries[k].cell(mux.cell);
            if (!cell) throw InputError(problem.path + ": mux cell " + mux.cell + " is in no Liberty file of corner " + corner);
            for (auto& input : mux.inputByClock) {
                const TimingArc* arc = combinationalArc(*cell, input.second, mux.output);
                if (!arc || !cell->pin(input.second))
                    throw InputError(problem.path + ": mux " + mux.instance + " has no " + input.second + " to " +
                                     mux.output + " arc at corner " + corner);
            }
            cells[mux.cell] = cell;
        }
        models.cells.push_back(cells);
    }

    // Partition models
    std::map<std::string, Library> modelFiles;
    models.insertion.assign(problem.corners.size(), std::vector<Insertion>(problem.sinks.size()));
    models.sinkCap.assign(problem.corners.size(), std::vector<double>(problem.sinks.size(), 0));
    for (size_t k = 0; k < problem.corners.size(); ++k) {
        const std::string& corner = problem.corners[k];
        for (size_t s = 0; s < problem.sinks.size(); ++s) {
            const Sink& sink = problem.sinks[s];
            auto model = problem.models.find({sink.master, corner});
            if (model == problem.models.end())
                throw InputError(problem.path + ": sink " + sink.name + " (" + sink.master + ") has no model at corner " + corner);
            auto cached = modelFiles.find(model->second);
            if (cached == modelFiles.end())
                cached = modelFiles.emplace(model->second, Library::read(model->second, {})).first;
            const LibCell* cell = cached->second.cell(sink.master);
            if (!cell) throw InputError(model->second + ": no cell " + sink.master + " for sink " + sink.name);
            models.insertion[k][s] = clockTreeInsertion(*cell, sink.masterPin, model->second + ": sink " + sink.name);
            models.sinkCap[k][s] = cell->pin(sink.masterPin)->riseCap();
        }
    }
    return models;
}

std::string Rules::name() const {
    return std::string(latencyFirst ? "latency" : pairByDelay ? "delay" : "wire") + (lowRatioChains ? " lowratio " : " plain ") +
           std::to_string(spareStages) + " " + std::to_string(maxStages);
}

Engine::Engine(const Problem& problem_, const Models& models_, Graph& graph_)
    : problem(problem_), models(models_), graph(graph_) {
    slewTarget = 0.9 * problem.slewLimit;

    // Stub RC from the M3 and M2 records. A front end that writes only the
    // track layers gets the ASAP7 ratios of M2 and M3 to M7 (3.3 times the
    // resistance and 1.15 times the capacitance per um).
    const Layer& vertical = problem.layer(graph.verticalLayer);
    auto stub = [&](const char* first, const char* second, double& r, double& c) {
        auto found = problem.layers.find(first);
        if (found == problem.layers.end()) found = problem.layers.find(second);
        if (found != problem.layers.end()) {
            r = found->second.resistance;
            c = found->second.capacitance;
        } else {
            r = 3.3 * vertical.resistance;
            c = 1.15 * vertical.capacitance;
        }
    };
    stub("M3", "M2", alongR, alongC);
    stub("M2", "M3", acrossR, acrossC);

    for (auto& track : graph.tracks) {
        const Layer& layer = problem.layer(track.layer);
        trackR_.push_back(layer.resistance);
        trackC_.push_back(layer.capacitance);
    }
    int lower = std::min(problem.layer(graph.verticalLayer).index, problem.layer(graph.horizontalLayer).index);
    const ViaRule* rule = problem.via(lower);
    crossingR_ = rule ? rule->resistance : 0.0;
    for (size_t s = 0; s < problem.sinks.size(); ++s) sinkR_.push_back(sinkAccessR(static_cast<int>(s)));
    // A buffer without a cell at some corner is reported where a tree uses it.
    bufferArcs_.resize(models.cells.size());
    for (size_t b = 0; b < problem.buffers.size(); ++b) {
        const BufferCell& buffer = problem.buffers[b];
        bufferIndex_[buffer.name] = static_cast<int>(b);
        for (size_t k = 0; k < models.cells.size(); ++k) {
            CellArc entry;
            entry.buffer = &buffer;
            auto cell = models.cells[k].find(buffer.name);
            if (cell != models.cells[k].end()) {
                entry.cell = cell->second;
                entry.input = entry.cell->pin(buffer.input);
                entry.output = entry.cell->pin(buffer.output);
                entry.arc = combinationalArc(*entry.cell, buffer.input, buffer.output);
            }
            bufferArcs_[k].push_back(entry);
        }
    }
}

bool Engine::AccessKey::operator==(const AccessKey& other) const {
    return parentNode == other.parentNode && node == other.node && cell == other.cell && x == other.x && y == other.y &&
           orientation == other.orientation;
}

size_t Engine::AccessHash::operator()(const AccessKey& key) const {
    size_t seed = std::hash<int>()(key.parentNode);
    auto mix = [&](size_t value) { seed ^= value + 0x9e3779b97f4a7c15ULL + (seed << 6) + (seed >> 2); };
    mix(std::hash<int>()(key.node));
    mix(std::hash<const void*>()(key.cell));
    mix(std::hash<double>()(key.x));
    mix(std::hash<double>()(key.y));
    return seed;
}

Engine::AccessRC Engine::bufferAccessRC(const Tree& tree, int index, const BufferCell* cell) const {
    const TreeNode& n = tree.nodes[index];
    AccessKey key{tree.nodes[n.parent].node, n.node, cell, n.placement.x, n.placement.y, n.placement.orientation};
    {
        std::lock_guard<std::mutex> lock(accessMutex_);
        auto found = accessCache_.find(key);
        if (found != accessCache_.end()) return found->second;
    }
    Access input, output;
    bufferAccess(tree, index, input, output);
    AccessRC rc{accessR(input), accessC(input), accessR(output), accessC(output)};
    std::lock_guard<std::mutex> lock(accessMutex_);
    accessCache_.emplace(std::move(key), rc);
    return rc;
}

double Engine::viaR(int top, int bottom) const {
    double r = 0;
    for (int lower = bottom; lower < top; ++lower)
        if (const ViaRule* rule = problem.via(lower)) r += rule->resistance;
    return r;
}

// Nominal access (0.5 um along, 1 um across) for the buffering estimates
double Engine::accessR() const {
    return viaR(problem.layer(graph.verticalLayer).index, 1) + 0.5 * alongR + 1.0 * acrossR;
}

double Engine::accessC() const { return 0.5 * alongC + 1.0 * acrossC; }

double Engine::accessR(const Access& access) const {
    return viaR(access.top, 1) + std::fabs(access.trackY - access.pinY) * alongR + std::fabs(access.pinX - access.x) * acrossR;
}

double Engine::accessC(const Access& access) const {
    return std::fabs(access.trackY - access.pinY) * alongC + std::fabs(access.pinX - access.x) * acrossC;
}

double Engine::sinkAccessR(int sink) const {
    return viaR(problem.layer(graph.verticalLayer).index, layerIndex(problem.sinks[sink].layer));
}

void Engine::bufferAccess(const Tree& tree, int index, Access& input, Access& output) const {
    const TreeNode& n = tree.nodes[index];
    const Node& a = graph.nodes[tree.nodes[n.parent].node];
    const Node& b = graph.nodes[n.node];
    const GraphTrack& track = graph.tracks[b.track];
    const BufferCell& cell = *problem.buffer(n.buffer);
    bool vertical = track.vertical;
    double side = vertical ? (a.y > b.y ? 1 : -1) : (a.x > b.x ? 1 : -1);
    input.top = output.top = layerIndex(track.layer);
    input.x = vertical ? b.x : snap(b.x + side * kDropOffset);
    output.x = vertical ? b.x : snap(b.x - side * kDropOffset);
    input.trackY = vertical ? snap(b.y + side * kDropOffset) : b.y;
    output.trackY = vertical ? snap(b.y - side * kDropOffset) : b.y;
    PinAccess in = cellPinAccess(problem, cell.name, cell.input, n.placement.x, n.placement.y, n.placement.orientation,
                                 cell.width);
    PinAccess out = cellPinAccess(problem, cell.name, cell.output, n.placement.x, n.placement.y,
                                  n.placement.orientation, cell.width);
    input.pinX = in.x;
    output.pinX = out.x;

    // On a vertical track both M3 stubs run along one column towards each
    // other. Where their ends would come within the end-to-end rule, the
    // stubs stop 0.015 um from the far ends of the pins instead.
    for (double margin : {0.03, 0.015}) {
        input.pinY = snap(side > 0 ? in.y1 - margin : in.y0 + margin);
        output.pinY = snap(side > 0 ? out.y0 + margin : out.y1 - margin);
        if (!vertical) break;
        std::vector<Shape> placed = accessShapes(problem, "input", input.top, input.x, input.trackY, input.pinX, input.pinY);
        bool clear = true;
        for (auto& shape : accessShapes(problem, "output", output.top, output.x, output.trackY, output.pinX, output.pinY))
            clear = clear && !conflicts(problem, shape, placed);
        if (clear) break;
    }
}

double drawnLength(const Tree& tree, int index) {
    const TreeNode& n = tree.nodes[index];
    if (n.via) return 0;
    double length = n.length;
    if (n.parent > 0 && !tree.nodes[n.parent].buffer.empty()) length -= kDropOffset;
    if (!n.buffer.empty()) length -= kDropOffset;
    return std::max(length, 0.0);
}

Access Engine::muxAccess(const Tree& tree, int index) const {
    const TreeNode& n = tree.nodes[index];
    const Node& b = graph.nodes[n.node];
    Access access;
    access.top = layerIndex(graph.tracks[b.track].layer);
    access.x = b.x;
    access.trackY = b.y;
    access.pinX = n.pinX;
    access.pinY = n.pinY;
    return access;
}

Access Engine::driverAccess(const Tree& tree) const {
    const Node& b = graph.nodes[tree.nodes[0].node];
    Access access;
    access.top = layerIndex(graph.tracks[b.track].layer);
    access.x = b.x;
    access.trackY = b.y;
    access.pinX = tree.driverPinX;
    access.pinY = tree.driverPinY;
    return access;
}

// Cell, pin access and the wire above tree node `index`, as drawn
void Engine::wireNode(const Tree& tree, int index, NodeWires& wires) const {
    const TreeNode& n = tree.nodes[index];
    wires = NodeWires();
    if (!n.buffer.empty()) {
        wires.buffer = bufferIndex_.at(n.buffer);
        for (auto& arcs : bufferArcs_)
            if (!arcs[wires.buffer].cell) throw std::out_of_range("no cell for buffer " + n.buffer + " at some corner");
    }
    if (index > 0 && !n.buffer.empty()) {
        AccessRC rc = bufferAccessRC(tree, index, bufferArcs_[0][wires.buffer].buffer);
        wires.inR = rc.inR;
        wires.inC = rc.inC;
        wires.outR = rc.outR;
        wires.outC = rc.outC;
    } else if (n.mux >= 0) {
        Access access = muxAccess(tree, index);
        wires.inR = accessR(access);
        wires.inC = accessC(access);
    }
    if (index == 0 && tree.sourceMux >= 0) {
        Access access = driverAccess(tree);
        wires.outR = accessR(access);
        wires.outC = accessC(access);
    }

    if (n.via) {
        wires.edgeR = crossingR_;
        wires.edgeC = 0.0;
        return;
    }
    int track = graph.nodes[n.node].track;
    double length = drawnLength(tree, index);
    wires.edgeR = trackR_[track] * length;
    wires.edgeC = trackC_[track] * length;
}

void Engine::layout(const Tree& tree, Layout& wires) const {
    const size_t count = tree.nodes.size();
    wires.nodes.resize(count);
    for (size_t i = 0; i < count; ++i) wireNode(tree, static_cast<int>(i), wires.nodes[i]);

    // Order from the driver down
    wires.order.clear();
    wires.order.reserve(count);
    wires.order.push_back(0);
    for (size_t i = 0; i < wires.order.size(); ++i)
        for (int child : tree.nodes[wires.order[i]].children) wires.order.push_back(child);
    wires.position.assign(count, 0);
    for (size_t i = 0; i < wires.order.size(); ++i) wires.position[wires.order[i]] = static_cast<int>(i);
    wires.childStart.assign(count + 1, 0);
    wires.children.clear();
    for (size_t i = 0; i < count; ++i) {
        wires.childStart[i] = static_cast<int>(wires.children.size());
        wires.children.insert(wires.children.end(), tree.nodes[i].children.begin(), tree.nodes[i].children.end());
    }
    wires.childStart[count] = static_cast<int>(wires.children.size());
}

double Engine::loadPinCap(const Tree& tree, const Layout& wires, int corner, int index, bool rising) const {
    const TreeNode& n = tree.nodes[index];
    if (n.sink >= 0) return models.sinkCap[corner][n.sink];
    if (n.mux >= 0) {
        const LibCell* cell = models.cells[corner].at(problem.muxes[n.mux].cell);
        const LibPin* pin = cell->pin(n.pin);
        return (rising ? pin->riseCap() : pin->fallCap()) + wires.nodes[index].inC;
    }
    return 0.0;
}

// Load seen from above, rise and fall, and at a driver the load it drives
void Engine::loadNode(const Tree& tree, const Layout& wires, int corner, int index, Pass& pass,
                      TreeTiming& result) const {
    const TreeNode& n = tree.nodes[index];
    const NodeWires& w = wires.nodes[index];
    NodePass& p = pass[index];
    double belowRise = 0, belowFall = 0;
    for (int child : n.children) {
        double c = wires.nodes[child].edgeC;
        belowRise += c + pass[child].loadRise;
        belowFall += c + pass[child].loadFall;
    }
    bool driver = index == 0 || !n.buffer.empty();
    p.drivenRise = driver ? belowRise + w.outC : 0;
    p.drivenFall = driver ? belowFall + w.outC : 0;
    result.drivenCap[index] = p.drivenRise;
    if (!n.buffer.empty()) {
        const LibPin* pin = bufferArcs_[corner][w.buffer].input;
        p.loadRise = pin->riseCap() + w.inC;
        p.loadFall = pin->fallCap() + w.inC;
        p.pinTerm = pin->riseCap();
    } else {
        p.loadRise = belowRise + loadPinCap(tree, wires, corner, index, true);
        p.loadFall = belowFall + loadPinCap(tree, wires, corner, index, false);
        p.pinTerm = n.mux >= 0 ? loadPinCap(tree, wires, corner, index, true) - w.inC : 0;
    }
}

// Output of the driver at `index` from its input arrival and slew. Its
// Elmore delays start lumped, the whole driven load behind the output access.
void Engine::driveNode(int index, double inRise, double inFall, double slewRise, double slewFall, const LibCell* cell,
                       const TimingArc* arc, const LibPin* out, const Layout& wires, Pass& pass) const {
    NodePass& p = pass[index];
    p.arrivalRise = inRise;
    p.arrivalFall = inFall;
    p.slewRise = slewRise;
    p.slewFall = slewFall;
    p.capOver = false;
    if (cell) {
        double limit = out->maxCapacitance > 0 ? out->maxCapacitance : 1e9;
        if (problem.capLimit > 0) limit = std::min(limit, problem.capLimit);
        p.capOver = p.drivenRise > limit;
        p.arrivalRise = inRise + arc->cellRise.lookup(slewRise, p.drivenRise);
        p.arrivalFall = inFall + arc->cellFall.lookup(slewFall, p.drivenFall);
        p.slewRise = arc->riseTransition.lookup(slewRise, p.drivenRise);
        p.slewFall = arc->fallTransition.lookup(slewFall, p.drivenFall);
    }
    p.worst = std::max(p.slewRise, p.slewFall);
    p.elmRise = wires.nodes[index].outR * p.drivenRise;
    p.elmFall = wires.nodes[index].outR * p.drivenFall;
}

void Engine::driveRoot(const Tree& tree, const Layout& wires, int corner, double rootArrivalRise,
                       double rootArrivalFall, double rootSlewRise, double rootSlewFall,
                       const std::string& muxInputPin, Pass& pass, TreeTiming& result) const {
    if (tree.sourceMux >= 0) {
        const Mux& mux = problem.muxes[tree.sourceMux];
        const LibCell* cell = models.cells[corner].at(mux.cell);
        driveNode(0, rootArrivalRise, rootArrivalFall, rootSlewRise, rootSlewFall, cell,
                  combinationalArc(*cell, muxInputPin, mux.output), cell->pin(mux.output), wires, pass);
    } else {
        driveNode(0, rootArrivalRise, rootArrivalFall, rootSlewRise, rootSlewFall, nullptr, nullptr, nullptr, wires,
                  pass);
    }
    result.rise[0] = rootArrivalRise;
    result.fall[0] = rootArrivalFall;
    result.riseSlew[0] = rootSlewRise;
    result.fallSlew[0] = rootSlewFall;
}

// Arrival and slew at the pin of tree node `index`, whose parent is done
void Engine::arriveNode(const Tree& tree, const Layout& wires, int corner, int index, Pass& pass,
                        TreeTiming& result) const {
    const TreeNode& n = tree.nodes[index];
    const NodeWires& w = wires.nodes[index];
    int parent = n.parent;
    int driver = (parent == 0 || !tree.nodes[parent].buffer.empty()) ? parent : pass[parent].driverOf;
    NodePass& p = pass[index];
    p.driverOf = driver;
    double r = w.edgeR, c = w.edgeC;
    p.elmRise = pass[parent].elmRise + r * (0.5 * c + p.loadRise);
    p.elmFall = pass[parent].elmFall + r * (0.5 * c + p.loadFall);

    double pinRise = p.elmRise, pinFall = p.elmFall;
    if (!n.buffer.empty()) {
        const LibPin* pin = bufferArcs_[corner][w.buffer].input;
        pinRise += w.inR * (pin->riseCap() + 0.5 * w.inC);
        pinFall += w.inR * (pin->fallCap() + 0.5 * w.inC);
    } else if (n.sink >= 0) {
        pinRise += sinkR_[n.sink] * models.sinkCap[corner][n.sink];
        pinFall += sinkR_[n.sink] * models.sinkCap[corner][n.sink];
    } else if (n.mux >= 0) {
        pinRise += w.inR * (loadPinCap(tree, wires, corner, index, true) - 0.5 * w.inC);
        pinFall += w.inR * (loadPinCap(tree, wires, corner, index, false) - 0.5 * w.inC);
    }
    NodePass& source = pass[driver];
    result.rise[index] = source.arrivalRise + pinRise;
    result.fall[index] = source.arrivalFall + pinFall;
    if (driver == 0 && tree.sourceMux < 0) {
        // The timer adds the wire's slew to a port's input transition
        // instead of taking the root of their squares, because the port
        // has no driver waveform. On a long run from a port that is
        // up to 20 ps more than the usual form gives.
        result.riseSlew[index] = source.slewRise + kLn9 * pinRise;
        result.fallSlew[index] = source.slewFall + kLn9 * pinFall;
    } else {
        result.riseSlew[index] = std::sqrt(source.slewRise * source.slewRise + std::pow(kLn9 * pinRise, 2));
        result.fallSlew[index] = std::sqrt(source.slewFall * source.slewFall + std::pow(kLn9 * pinFall, 2));
    }
    source.worst = std::max({source.worst, result.riseSlew[index], result.fallSlew[index]});

    if (!n.buffer.empty()) {
        const CellArc& buffer = bufferArcs_[corner][w.buffer];
        driveNode(index, result.rise[index], result.fall[index], result.riseSlew[index], result.fallSlew[index],
                  buffer.cell, buffer.arc, buffer.output, wires, pass);
    } else {
        p.capOver = false;
    }
}

// Wire and pin capacitance, added up from the last node in order back to the
// driver as the loads are, starting `first` nodes from the end with the sums
// of the nodes after it. A term that a node lacks is zero, which leaves the
// sum exactly as it was. `before` keeps the sums ahead of each node.
void Engine::addCaps(const Layout& wires, const Pass& pass, size_t first, TreeTiming& result,
                     std::vector<std::pair<double, double>>* before) const {
    const size_t count = wires.order.size();
    for (size_t r = first; r < count; ++r) {
        int n = wires.order[count - 1 - r];
        if (before) (*before)[r] = {result.wireCap, result.pinCap};
        for (int j = wires.childStart[n]; j < wires.childStart[n + 1]; ++j)
            result.wireCap += wires.nodes[wires.children[j]].edgeC;
        result.wireCap += wires.nodes[n].outC;
        result.wireCap += wires.nodes[n].inC;
        result.pinCap += pass[n].pinTerm;
    }
}

void Engine::timeCorner(const Tree& tree, const Layout& wires, int corner, double rootArrivalRise,
                        double rootArrivalFall, double rootSlewRise, double rootSlewFall,
                        const std::string& muxInputPin, Pass& pass, TreeTiming& result) const {
    const size_t count = tree.nodes.size();
    result.rise.assign(count, 0);
    result.fall.assign(count, 0);
    result.riseSlew.assign(count, 0);
    result.fallSlew.assign(count, 0);
    result.maxSlew.assign(count, 0);
    result.drivenCap.assign(count, 0);
    result.capViolation = false;
    result.slewViolation = false;
    pass.assign(count, NodePass());

    for (auto it = wires.order.rbegin(); it != wires.order.rend(); ++it)
        loadNode(tree, wires, corner, *it, pass, result);
    driveRoot(tree, wires, corner, rootArrivalRise, rootArrivalFall, rootSlewRise, rootSlewFall, muxInputPin, pass,
              result);
    for (size_t i = 1; i < wires.order.size(); ++i) arriveNode(tree, wires, corner, wires.order[i], pass, result);
    for (size_t i = 0; i < count; ++i) {
        int driver = (i == 0 || !tree.nodes[i].buffer.empty()) ? static_cast<int>(i) : pass[i].driverOf;
        result.maxSlew[i] = pass[driver].worst;
        if (pass[i].capOver) result.capViolation = true;
        if (result.maxSlew[i] > problem.slewLimit) result.slewViolation = true;
    }
    result.wireCap = 0;
    result.pinCap = 0;
    addCaps(wires, pass, 0, result, nullptr);
}

TreeTiming Engine::time(const Tree& tree, int corner, double rootArrivalRise, double rootArrivalFall,
                        double rootSlewRise, double rootSlewFall, const std::string& muxInputPin) const {
    static thread_local Layout wires;
    static thread_local Pass pass;
    layout(tree, wires);
    TreeTiming result;
    timeCorner(tree, wires, corner, rootArrivalRise, rootArrivalFall, rootSlewRise, rootSlewFall, muxInputPin, pass,
               result);
    return result;
}

void Engine::timeCorners(const Tree& tree, double rootSlew, const std::string& muxInputPin,
                         std::vector<TreeTiming>& result) const {
    static thread_local Layout wires;
    static thread_local Pass pass;
    layout(tree, wires);
    result.resize(problem.corners.size());
    for (size_t k = 0; k < result.size(); ++k)
        timeCorner(tree, wires, static_cast<int>(k), 0, 0, rootSlew, rootSlew, muxInputPin, pass, result[k]);
}

const std::vector<TreeTiming>& Engine::timeBase(const Tree& tree, double rootSlew, const std::string& muxInputPin,
                                                Trial& trial) const {
    trial.rootSlew = rootSlew;
    trial.muxInputPin = muxInputPin;
    layout(tree, trial.baseWires);
    trial.basePasses.resize(problem.corners.size());
    trial.baseTiming.resize(problem.corners.size());
    trial.capsBefore.resize(problem.corners.size());
    trial.capOver.assign(problem.corners.size(), 0);
    trial.slewOver.assign(problem.corners.size(), 0);
    for (size_t k = 0; k < problem.corners.size(); ++k) {
        Pass& pass = trial.basePasses[k];
        TreeTiming& timing = trial.baseTiming[k];
        timeCorner(tree, trial.baseWires, static_cast<int>(k), 0, 0, rootSlew, rootSlew, muxInputPin, pass, timing);
        TreeTiming sums;
        trial.capsBefore[k].resize(tree.nodes.size());
        addCaps(trial.baseWires, pass, 0, sums, &trial.capsBefore[k]);
        for (size_t i = 0; i < tree.nodes.size(); ++i) {
            trial.capOver[k] += pass[i].capOver;
            trial.slewOver[k] += timing.maxSlew[i] > problem.slewLimit;
        }
    }
    trial.wires = trial.baseWires;
    trial.passes = trial.basePasses;
    trial.timing = trial.baseTiming;
    trial.rewired.clear();
    trial.touched.clear();
    trial.mark.assign(tree.nodes.size(), 0);
    return trial.timing;
}

// A trial changes the loads from its nodes up to the first unchanged driver
// above each, and the timing of everything below the highest of those.
const std::vector<TreeTiming>& Engine::timeTrial(const Tree& tree, const std::vector<int>& changed,
                                                 Trial& trial) const {
    // The last trial's nodes as the base has them
    for (int i : trial.rewired) trial.wires.nodes[i] = trial.baseWires.nodes[i];
    for (int i : trial.touched) {
        for (size_t k = 0; k < trial.passes.size(); ++k) {
            trial.passes[k][i] = trial.basePasses[k][i];
            const TreeTiming& base = trial.baseTiming[k];
            TreeTiming& timing = trial.timing[k];
            timing.rise[i] = base.rise[i];
            timing.fall[i] = base.fall[i];
            timing.riseSlew[i] = base.riseSlew[i];
            timing.fallSlew[i] = base.fallSlew[i];
            timing.maxSlew[i] = base.maxSlew[i];
            timing.drivenCap[i] = base.drivenCap[i];
        }
    }
    trial.rewired.clear();
    trial.touched.clear();
    if (changed.empty()) return trial.timing;

    // Wire at the changed nodes and below them
    const Layout& wires = trial.wires;
    std::vector<char>& mark = trial.mark;
    for (int i : changed) {
        trial.rewired.push_back(i);
        for (int child : tree.nodes[i].children) trial.rewired.push_back(child);
    }
    for (int i : trial.rewired) wireNode(tree, i, trial.wires.nodes[i]);

    // Loads from each changed node up to the first driver that is not changed
    static thread_local std::vector<int> loads, tops;
    loads.clear();
    tops.clear();
    for (int i : changed) mark[i] = 2;
    for (int i : changed) {
        int at = i;
        while (true) {
            if (mark[at] == 1) break;
            bool stop = at == 0 || (!tree.nodes[at].buffer.empty() && mark[at] != 2);
            mark[at] = 1;
            loads.push_back(at);
            if (stop) {
                tops.push_back(at);
                break;
            }
            at = tree.nodes[at].parent;
        }
    }
    for (int i : loads) mark[i] = 0;
    std::sort(loads.begin(), loads.end(),
              [&](int a, int b) { return wires.position[a] > wires.position[b]; });

    // The highest of those drivers, or the root where they lie apart
    int top = tops.empty() ? 0 : tops.front();
    for (int i : tops)
        if (wires.position[i] < wires.position[top]) top = i;
    for (int i : tops) {
        int at = i;
        while (at != top && at != 0) at = tree.nodes[at].parent;
        if (at != top) top = 0;
    }

    // Everything below it, parents first
    std::vector<int>& below = trial.touched;
    below.push_back(top);
    for (size_t j = 0; j < below.size(); ++j)
        for (int c = wires.childStart[below[j]]; c < wires.childStart[below[j] + 1]; ++c)
            below.push_back(wires.children[c]);

    // Capacitance sums change from the deepest changed node in order up
    int deepest = 0;
    for (int i : changed) deepest = std::max(deepest, wires.position[i]);
    const size_t first = tree.nodes.size() - 1 - deepest;

    for (size_t k = 0; k < trial.passes.size(); ++k) {
        const int corner = static_cast<int>(k);
        Pass& pass = trial.passes[k];
        TreeTiming& timing = trial.timing[k];
        for (int i : loads) loadNode(tree, wires, corner, i, pass, timing);
        if (top == 0) {
            driveRoot(tree, wires, corner, 0, 0, trial.rootSlew, trial.rootSlew, trial.muxInputPin, pass, timing);
        } else {
            const CellArc& buffer = bufferArcs_[corner][wires.nodes[top].buffer];
            driveNode(top, timing.rise[top], timing.fall[top], timing.riseSlew[top], timing.fallSlew[top], buffer.cell,
                      buffer.arc, buffer.output, wires, pass);
        }
        for (size_t j = 1; j < below.size(); ++j) arriveNode(tree, wires, corner, below[j], pass, timing);
        int capOver = trial.capOver[k], slewOver = trial.slewOver[k];
        for (int i : below) {
            int driver = (i == 0 || !tree.nodes[i].buffer.empty()) ? i : pass[i].driverOf;
            timing.maxSlew[i] = pass[driver].worst;
            capOver += pass[i].capOver - trial.basePasses[k][i].capOver;
            slewOver += (timing.maxSlew[i] > problem.slewLimit) - (trial.baseTiming[k].maxSlew[i] > problem.slewLimit);
        }
        timing.capViolation = capOver > 0;
        timing.slewViolation = slewOver > 0;
        timing.wireCap = trial.capsBefore[k][first].first;
        timing.pinCap = trial.capsBefore[k][first].second;
        addCaps(wires, pass, first, timing, nullptr);
    }
    return trial.timing;
}

}  // namespace dome
